.. ==============================================================================
.. eco.rst    Runs E01 to E04, the port-retargeting ECO
.. ==============================================================================

==============================================
Runs E01 to E04: Port-Retargeting ECO
==============================================

1. Change
=========

The ECO revision ``bmc_eco`` is made by ``make eco`` from the routed database
of run R10 (``build/bmc/final.odb``). The coefficient stream leaves the north
edge for the east edge, where the combiner of the next chip floorplan faces
the block, and two functional port budgets change. The logic, the clock tree,
the macros and every other pin stay as the base has them. Every run used 4
threads, and E03 is the last of them. Run E04 made the revision again on the
base of run R12, whose clock tree is new (section 8). The revision that ships
is that of run E05, the same stage in the release run R14 (``release.rst``).

.. image:: eco.png
   :alt: Routed ECO revision of run E05

The picture is the routed ECO revision of run E05. The new pins sit on the
east edge between ``u_acc`` and ``u_coef``, level with the coefficient
registers.

.. list-table:: Ports that change
   :header-rows: 1

   * - Ports
     - Base revision (R10)
     - ECO revision
   * - ``coef_data[47:0]``, ``coef_valid``, ``coef_epoch``
     - north edge, 0.55 to 0.97 of its width, 5.3 ns output
     - east edge, 0.54 to 0.69 of its height, 7.3 ns output
   * - ``band*`` inputs
     - 4.0 ns input
     - 5.0 ns input

The east span is derived in section 6.4 of the Gostyn-BMC Block
Specification. The stage finds every pin, buffer and diode by query, so it
runs unchanged on a base with another clock tree.

2. Steps
========

The stage removes the fill in a session of its own, then moves the 50 pins
by ``place_pin``. Each port's chain of buffers is walked back from the pin to
its register, gets a ``buf_4`` ahead of it for each 200 µm of the new line
that it cannot cover, and is spread on that line with its last buffer beside
the new pin. Each antenna diode on those nets
follows the load it guarded, and a buffer that no diode followed gets one
beside its input. Unchanged cells are locked around ``detailed_placement``,
the wires of every net with a changed pin are destroyed, and the nets are
routed by incremental global and detailed routing. Each mode is then
repaired on the extracted routes (``repair_design`` and ``repair_timing`` in
``func``, hold and removal in every mode) and the changed nets are routed
again. Fill, ``global_connect``, the final views, the scan order traced from
the database and the count of changes close the stage.

3. Run E01
==========

Run E01 is ``make eco`` at commit 6909ac3. It ran to the end in about 27
minutes, 11.6 of them in the first routing round and 11.4 in the functional
repair.

Five earlier trials of the first round stopped in ``repair_antennas`` with
signal 11 in ``RepairAntennas::setDiodeLoc``: twice with the old diodes
destroyed, once with them moved beside their loads, once with the fill
removed in a session of its own, and once with each port's last buffer beside
its pin. So did the functional repair of one trial. A fresh session on a
routed database stopped there too, and with the wires of all 13 violating
nets destroyed, ``check_antennas`` found no violation while the global router
still counted 14. The stage
therefore adds its own diodes: 82 before routing, then one beside each gate
that ``check_antennas`` reports (2 in the first round, 4 in the repair).

The first round left each register whose chain held one buffer driving about
750 µm to the pin. The functional repair found 265 slew and 12 capacitance
violations at ss and inserted 20 buffers, but ``repair_design`` sized them on
wire-load estimates (EST-0027).

.. code-block:: text

   func: 265 slew and 12 capacitance violations at ss
   [INFO RSZ-0039] Resized 41 instances.
   [INFO RSZ-0038] Inserted 20 buffers in 54 nets.
   func: worst setup slack 0.835 ns
   func: worst hold and removal slack 0.042 ns

The whole ``signoff`` run on E01 (with ``--record``) passed 28 checks and
failed ``electrical``: 48 pins over the slew limit at ss and 15 over their
capacitance limit, each a new buffer that drives one of those routes.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 48 pins over; worst output194/A 2.334 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 15 pins over; worst wire13453/X 127.6 fF (at most 81.49)
   SIGNOFF FAIL bmc_eco (not signed off): 28 passed; failed: electrical

4. Runs E02 and E03
===================

Run E02 repeated the functional repair in rounds, each on a fresh
extraction, as the base's repair does. It did not converge: each round put
new buffers beside the registers, which drove the same long routes.

.. code-block:: text

   func round 1: 265 slew and 12 capacitance violations at ss
   func round 2: 48 slew and 15 capacitance violations at ss
   func round 3: 45 slew and 15 capacitance violations at ss

E02 was stopped in its third round. Run E03 (commit 22759b9) gives each chain
the repeaters that its line needs before the first route, 155 in all, and
keeps the rounds. Its functional repair resized 16 cells in the first round
and had nothing left in the second. The shift mode needed no change. The
capture mode ran a second round because the log of its first was removed
while it ran, and neither changed a cell.

.. code-block:: text

   retarget: pins moved: 50
   retarget: port buffers moved: 89, repeaters added: 155, antenna diodes moved with them: 62
   retarget: antenna diodes added: 237
   retarget: pass 0: diodes added: 1
   func round 1: 69 slew and 0 capacitance violations at ss
   func round 2: 0 slew and 0 capacitance violations at ss
   func round 2: nothing to change

``make eco`` took about 21 minutes: 10.1 for the first round and its
routing, 5.5 for the first functional round, and under a minute for each
other step.

The changes were counted twice against the base: by the stage's own
comparison of the two DEFs, which counts the diodes, and by the ``frozen``
check of ``signoff``, which leaves them out. The customer's bound is 1,000
cells added or moved.

.. list-table:: Changes of run E03 against run R10
   :header-rows: 1

   * - Change
     - Stage's count
     - ``signoff`` figure
   * - Cells added
     - 393 (238 diodes)
     - 155
   * - Cells moved
     - 154 (62 diodes)
     - 92
   * - Cells resized
     - 16
     - 16
   * - Cells removed
     - 0
     - 0
   * - Nets rerouted
     - 419
     - 416
   * - Added and moved
     - 547
     - 247 (goal ``eco_cells``, at most 1,000)

The scan order traced from the ECO database equals the base's, 118 band
flops in chain 0 and 601 to 605 core flops in each of chains 1 to 7, so no
flop left its chain. No flop moved, and the ``frozen`` check found the clock
tree unchanged.

5. Sign-off
===========

The whole ``signoff`` run of ``signoff/bmc_eco.toml`` on E03 (with
``--record``, which wrote the revision's rows of ``runs/signoff.csv``) ended
in SIGNOFF PASS. It proved the final netlist equal to the base's, scan
chains included, and found the logic, the clock tree, the outline and every
pin but ``coef_*`` unchanged.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 34 s
   PASS  frozen       6 of 6 items passed, 194 s
           note: pins: frozen.except allows 50 changes
   PASS  electrical   28 of 28 items passed, 551 s
   PASS  sdc          33 of 33 items passed, 949 s
   PASS  drc          3 of 3 items passed, 1547 s
   SIGNOFF PASS bmc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

A run with ``--only frozen,goals,record`` then passed ``record`` on
``eco_cells`` against those rows. No whole run without ``--record`` was made,
so the record check of a whole run is not yet seen on this revision.

The table gives the worst slack in each mode, before the ECO (the base R10
under its own constraints, from its sign-off run) and after it (E03 under the
ECO's constraints). The band inputs lost 1.0 ns of their budget, which shows
at tt and ff in ``func``. At ss the core clock's worst path is not a port
path, so it stays at +0.835 ns. Timed under the ECO's constraints, the base
database of R10 had 2.92 ns of setup slack at ss on its coefficient paths
and 1.73 ns on its band inputs.

.. list-table:: Worst setup and hold slack in ns (setup / hold)
   :header-rows: 1

   * - Mode and corner
     - Before, R10
     - After, E03
   * - func, ss_100C_1v60
     - +0.835 / +0.126
     - +0.835 / +0.126
   * - func, tt_025C_1v80
     - +3.548 / +0.057
     - +3.362 / +0.057
   * - func, ff_n40C_1v95
     - +4.606 / +0.042
     - +3.829 / +0.042
   * - shift and capture, ss_100C_1v60
     - +7.532 / +0.126
     - +7.532 / +0.126
   * - shift and capture, tt_025C_1v80
     - not recorded / +0.057
     - +8.772 / +0.057
   * - shift and capture, ff_n40C_1v95
     - not recorded / +0.042
     - +9.224 / +0.042

Power is 125.8 mW, of which 88.0 mW is the SRAMs' typical view (an
estimate), and the static IR drop 0.36% (6.46 mV), both as in R10.

6. Own checks
=============

``make own-checks-eco`` ran every own check of the base on E03 and the two of
the ECO. All passed but the insertion delay, which fails exactly as in R10,
since the ECO keeps the base's clock tree. It stays on the pending list.

.. code-block:: text

   pass  selftest macros           fails on an ECO database with u_acc moved 40 um west (11 s)
   pass  selftest floorplan-eco    fails on the base's final database, whose coefficient pins are on the north edge (10 s)
   pass  shift 2    length 605, 129 bits compared, 0 wrong, 0 unknown
   FAIL  func    ss_100C_1v60  clk_core  max 3.565 ns at g_pipe1.u_pipe1.bank0_write0/CLK, mean 3.283 ns over 4230 sinks, cap 3.5 ns
   pass  func    ss_100C_1v60  clk_band  max 2.699 ns at u_snap3.g_2kbyte.u_macro/clk0, mean 2.319 ns over 122 sinks, cap 3.0 ns
   pass  final    46.91% = (408,704 um2 of cells + 2,376,255 um2 of macros) / 5,936,964 um2 of core
   pass  clock slew  no SDC limits clock-path slew
   FOURSTATE PASS
   PASS pin sides              241 pins as in the pin order; wrong: none; unlisted: none
   pass  placement u_acc.g_2kbyte.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 at (2218.580, 129.360) R0 FIRM

The floorplan check was written for placed databases and stops at a routed
wire, so the ECO's copy reads the final database without its signal wires.
Its routing-layer item then sees no signal wire, and the layers of the wires
are left to the ``routing`` check of ``signoff``.

7. Views and open items
=======================

``make views`` built the hand-off views of both revisions from E03 and R10,
each in about 3 minutes: GDS, abstract LEF, Liberty, SPEF and SDC at ss, tt
and ff, the final netlist, the SDC of each mode and the pin order. The
Liberty files say that their SRAM arcs are estimates. In the ECO's LEF,
``coef_epoch`` is a met3 pin at the east edge (3,102.36 to 3,103.16 µm,
y = 1,340.47 µm).

No RTL or test change was needed, so the ECO has no patch. Open:

- the core clock's insertion delay on E03, 3.565 ns at ss against 3.5 ns, as
  in R10, which the new tree of R12 closes in run E04 (section 8);
- ``repair_antennas`` stops with signal 11 on the ECO's routes, so the stage
  places its own diodes (section 3);
- the stage ran on the R10 database in E01 to E03, and on R12's in E04.

8. Run E04 on the base of R12
=============================

Run E04 is ``make eco`` on 8 threads in the clean clone of run R12, after it
was brought to commit f0a0be3, which adds the ECO's files to the commit of
R12 (202d1c6) and changes none of the base's stage inputs, so every base
stage was found up to date by its content stamp. The stage ran unchanged on
the new clock tree in 722 s. The whole ``signoff`` run of
``signoff/bmc_eco.toml`` followed, at commit 74ca5db, whose record gives the
ECO the 80 excepted endpoints of the new tree, and then
``make own-checks-eco``.

.. list-table:: Changes of run E04 against run R12, the stage's own count
   :header-rows: 1

   * - Change
     - Count
   * - cells added
     - 390, of which 235 antenna diodes
   * - cells moved
     - 166, of which 74 antenna diodes
   * - cells resized
     - 17
   * - nets routed again
     - 411

Sign-off counts 247 cells added or moved against the bound of 1,000. Its
verdict was the following line, with the lock compared and ``record``
passed.

    SIGNOFF PASS bmc_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table:: Worst setup and hold slack in ns (setup / hold), R12 and E04
   :header-rows: 1

   * - Mode and corner
     - Before, R12
     - After, E04
   * - func, ss_100C_1v60
     - +0.826 / +0.092
     - +0.781 / +0.092
   * - func, tt_025C_1v80
     - +3.828 / +0.035
     - +3.327 / +0.035
   * - func, ff_n40C_1v95
     - +4.765 / +0.021
     - +3.809 / +0.021
   * - shift and capture, ss_100C_1v60
     - +7.450 / +0.092
     - +7.450 / +0.092
   * - shift and capture, tt_025C_1v80
     - +8.719 / +0.035
     - +8.719 / +0.035
   * - shift and capture, ff_n40C_1v95
     - +9.190 / +0.021
     - +9.190 / +0.021

Power is 124.9 mW (88.0 mW of it the SRAMs' typical view, an estimate), the
static drop 0.36% (6.43 mV) and the skew at the port registers 0.197 ns.
The own checks of E04 are listed in the README with their figures. ``make
views`` built both revisions' views from R12 and E04 in 344 s on 6 threads.
