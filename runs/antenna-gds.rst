.. ==============================================================================
.. antenna-gds.rst    Runs A01, R23, E13, G20 and P13: antenna ratios in the GDS
.. ==============================================================================

=====================================================================
Runs A01, R23, E13, G20 and P13: Antenna Ratios in the GDS
=====================================================================

1. Fault
========

The layouts of release 1.3 broke the antenna ratios of the technology LEF in
the GDS, while the flow's ``check_antennas`` and sign-off's antenna check
passed. Each net over the limit carried a long wire on the gate's side of a
partial net, which diodes joined, with the driver joined only through a
higher layer.

Run A01 measured the fault with the project's new check. It streamed
the base's route database, rebuilt at commit e208204 on 8 threads, to GDS
and ran ``checks/gds_antenna.py`` of commit b6d2181 on it (li1 to met4, 3
threads, about 6 minutes). The check failed on 12 partial nets. For each,
the table gives the ratio that the GDS check read and the ratio that
``check_antennas`` read on the same database with the kit's abstracts, as
the flow of e208204 read them.

.. list-table:: Run A01: partial nets over the limit in the base's route stage of e208204
   :header-rows: 1

   * - Gate
     - Layer
     - GDS ratio against limit
     - ``check_antennas`` ratio, kit's abstracts
     - Diodes on the net
   * - ``u_lane.addend[30]/D``
     - met3
     - 7,277 / 4,513
     - 234.18
     - 11
   * - ``u_acc.read_data1[2]/SCD``
     - met3
     - 6,314 / 4,513
     - 203.20
     - 11
   * - ``u_work11.u_work11.read_data0[0]/SCD``
     - met3
     - 7,408 / 5,582
     - 238.41
     - 11
   * - ``place10639/A``
     - met4
     - 6,665 / 5,047
     - 214.49
     - 11
   * - ``place10640/A``
     - met4
     - 6,603 / 5,047
     - 212.51
     - 11
   * - ``u_snap1_u_gate1_u_cell_clock_pad_0/A``
     - met3
     - 4,951 / 4,513
     - 404.98
     - 11
   * - ``u_snap3_u_gate1_u_cell_clock_pad_0/A``
     - met3
     - 4,947 / 4,513
     - 404.70
     - 11
   * - ``u_updater.u_update_gate.u_cell_4/CLK``
     - met3
     - 3,678 / 3,469
     - 579.56
     - 5
   * - ``place6128/A``
     - met4
     - 5,249 / 5,047
     - 168.91
     - 11
   * - ``u_lane.addend[0]/D``
     - met3
     - 3,592 / 3,474
     - 300.93
     - 4
   * - ``g_pipe1.u_pipe1.top_result[0][25]/D``
     - met4
     - 3,216 / 3,126
     - 497.25
     - 2
   * - ``u_work10.u_work10.read_data0[31]/SCD``
     - met4
     - 5,564 / 5,408
     - 196.32
     - 10

2. Cause
========

The kit's cell abstract gives the ``DIODE`` pin of ``diode_2`` an
``ANTENNAGATEAREA`` of 0.4347 µm², equal to its diffusion. OpenROAD's
``check_antennas`` and ``repair_antennas``, and sign-off's antenna check,
which reads the final database with the abstracts that the flow loaded,
therefore counted each diode as gate as well as diffusion. Eleven diodes on
``net8057`` added 4.8 µm² of gate, and the met3 ratio read 234 where the GDS,
in which a diode has no gate, reads 7,277. The more diodes a repair put on a
net, the further the two figures parted. The SRAM abstracts state no antenna
values at all, so a net into an SRAM input was not judged, and the SRAMs'
own metal and gates were seen by no check.

3. Change
=========

Commits b6d2181 and eefaa34, section 6.6 of the Gostyn-BMC Block
Specification:

- ``flow/antenna_lef.awk`` writes run-time copies of the cell abstract and
  the two SRAM abstracts under ``build/LEVEL/lib``. The antenna cell's pin
  loses its gate area, and every input pin that has none gets 0.06 µm². The
  floorplan stage reads the copies, so every later database and sign-off's
  antenna check carry them, and the sign-off configurations name the SRAM
  copies under ``[[macro]]``.
- The routed repair and the ECO stage put beside each gate still over its
  limit as many diodes as its worst ratio needs, with a fifth more and at
  most 24, in place of one diode a gate and pass.
- ``checks/gds_antenna.py`` (``make check-gds-antenna``, one of the own
  checks of each level and of the ECO revision) extracts the final GDS layer
  by layer with KLayout, the SRAMs' contents included, and judges each
  partial net's side area over its gate area against the limit of the
  diffusion that the same partial net joins. Its self-test case is one
  ``inv_1`` whose input carries 1 mm of met3 and no driver. On run A01's
  GDS it failed as the table of section 1 shows.

The copies changed no placement: compared at the tree stage with the
base's build of run A01, the base's cells, their places and its nets were
the same.

4. Runs R23, E13, G20 and P13
=============================

Runs R23, E13, G20 and P13 are one ``make signoff THREADS=8
ONE_PIPE_THREADS=7 RELEASE=1`` at commit eefaa34 with an empty build
folder, started at 18:47 and ended at 00:18 with exit status 2 after
19,847 s (5 h 31 min), for the one record item of G20's first whole run
(section 4.1): the base ``bmc`` on 8 threads (run R23) and then
its ECO revision (run E13), and beside them on 7 threads the speed grade
(run G20) and then the derivative (run P13), each from the RTL to GDS. The
derivative's stages up to the tree were built at 20:10 by ``make
LEVEL=bmc_one_pipe THREADS=7 cts`` at the same commit, beside the others, and
the target took them as they were, since their inputs had not changed.

4.1 Speed grade, run G20
------------------------

The speed grade reached its GDS at 20:24 (routing 3,145 s, routed repair
712 s in two rounds, hold passes 574 s). The route stage ended with no net
over the limit by ``check_antennas``; the routed repair found two after its
changes and mended them with ``repair_antennas``. The target's whole
sign-off run ended at 21:08 in SIGNOFF FAIL on one item of ``record``:
``excepted_endpoints`` read 58 against 42 in ``runs/signoff.csv``. The two
exceptions from the reset ports reach 16 endpoints each in ``func`` at ss,
against 8 each in the figure recorded from G19. OpenSTA, run by hand on G20's netlist with the
functional SDC, lists 12 endpoints behind ``rst_core_n``, of which nine are
``DIODE`` pins of antenna diodes on the port's net, and four behind
``rst_band_n``. ``signoff run signoff/bmc_90.toml --only exceptions
--record`` wrote the figure at 21:28, and a whole run with the release bars
(``--release``, its own ``--out``) then ended at 22:11:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 498 s
   PASS  lvs          11 of 11 items passed, 1531 s
   PASS  drc          3 of 3 items passed, 2449 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bmc_90: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of the speed grade passed in the target's run, the GDS
check among them:

.. code-block:: text

   pass  gds antenna  236583 partial nets within the ratio

4.2 Base, run R23
-----------------

The base reached its GDS at 21:28, after 9,667 s of stage time, of which
routing took 3,501 s and the routed repair 3,910 s in four rounds, with
hold passes of 792 s; R22 took 2,276 s to route and 1,956 s for the repair
with its hold passes. The repair after global routing inserted 2,884 diodes
and ended with no net over the limit. After detailed routing
``check_antennas`` found 56 nets over it, and one was left when the stage
ended. The routed repair placed its own diodes in each round, and its fourth
round found no net over the limit and nothing else to repair. The target's whole sign-off run, with the release bars, ended at
22:13:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 637 s
   PASS  lvs          11 of 11 items passed, 1742 s
   PASS  drc          3 of 3 items passed, 2699 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of the base passed, and its self-test showed each of its
ten cases failing on its bad input (166 s), the new ``gds-antenna`` case
among them:

.. code-block:: text

   pass  selftest gds-antenna      fails on a GDS of one inv_1 whose input carries 1 mm of met3 and no driver (2 s)
         met3  ratio 6469 against 400  gate 0.2475 um2  side 1601.2 um2  diffusion 0.000 um2  u_probe/A (net probe_net)
   pass  gds antenna  234513 partial nets within the ratio

The base's ``exceptions`` figures, renewed by ``signoff run signoff/bmc.toml
--only exceptions --record`` while its whole run went on, equalled those
recorded (44 excepted endpoints).

4.3 ECO revision, run E13
-------------------------

The ECO stage made the revision from R23's routed database in 1,680 s of
stage time, with its GDS at 23:08. Its own count gives 405 cells added, of
them 242 diodes, 222 moved, of them 137 diodes, 5 resized and 440 nets
routed again. Its whole sign-off run, with the release bars, ended at
23:49; the sign-off counted 163 added, 85 moved and 5 resized cells (248,
at most 1,000) and 439 nets routed again, and its renewed ``exceptions``
figures equalled those recorded (44):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 55 s
   PASS  antenna      1 of 1 items passed, 455 s
   PASS  frozen       6 of 6 items passed, 672 s
   PASS  drc          3 of 3 items passed, 2448 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bmc_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check of the revision passed, its self-test's two cases among
them:

.. code-block:: text

   pass  gds antenna  235220 partial nets within the ratio

``scripts/output_slew.tcl``, run by hand on E13's final database with its
own check's parasitics at ss, read 0.236 ns at ``ring_out_data[1]``.

4.4 Derivative, run P13
-----------------------

The derivative's part of the target started at 21:33, once the speed
grade's own checks had ended, and took the stages up to the tree as built
beforehand. Routing took 4,107 s and the routed repair 2,640 s, clean in its
fifth round, with hold passes of 100 s, and its GDS was written at 23:32.
Its whole sign-off run, with the release bars, ended at 23:59, and its
renewed ``exceptions`` figures equalled those recorded (46):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 218 s
   PASS  lvs          11 of 11 items passed, 958 s
   PASS  drc          3 of 3 items passed, 1615 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bmc_one_pipe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of the derivative passed:

.. code-block:: text

   pass  gds antenna  180544 partial nets within the ratio

5. Result
=========

The four levels of commit eefaa34 passed their whole sign-off runs under
the release bars, and every own check, the GDS antenna check of each final
GDS among them. The table gives their main figures against those of release
1.3. Hold figures at an SRAM pin and the power rest on the SRAMs' typical
view and are estimates.

.. list-table:: Levels of commit eefaa34 against release 1.3
   :header-rows: 1

   * - Level
     - Run
     - Placed cells, of them diodes
     - Setup at ss
     - Hold at ff
     - Port-register skew at ss
     - GDS antenna check
   * - ``bmc``
     - R23 (R22)
     - 42,917, 3,232 (42,130, 2,453)
     - +0.675 ns (+0.699 ns)
     - +0.061 ns (+0.062 ns)
     - 0.311 ns (0.313 ns)
     - 234,513 partial nets within the ratio
   * - ``bmc_eco``
     - E13 (E12)
     - 43,322, 3,474 (42,538, 2,695)
     - +0.675 ns (+0.699 ns)
     - +0.061 ns (+0.062 ns)
     - 0.310 ns (0.313 ns)
     - 235,220 partial nets within the ratio
   * - ``bmc_90``
     - G20 (G19)
     - 43,383, 3,317 (42,385)
     - +0.133 ns (+0.124 ns), core clock 11.111 ns
     - +0.081 ns (+0.026 ns), an SRAM data pin, estimate
     - 0.216 ns (0.211 ns)
     - 236,583 partial nets within the ratio
   * - ``bmc_one_pipe``
     - P13 (P12)
     - 32,036, 2,550 (31,050, 1,568)
     - +0.647 ns (+0.694 ns)
     - +0.097 ns (+0.093 ns)
     - 0.177 ns (0.385 ns)
     - 180,544 partial nets within the ratio

The diodes cost time: the base's routing took 3,501 s against R22's 2,276 s,
and its routed repair 3,910 s in four rounds. They also count as loads in the
routed repair's splits of long legs and clock pins: in R23's first round
``clk_core_branch_51_clock_pad_0`` was moved to the middle of 22 diode pins
and one clock buffer input.

Not run: ``make views`` at commit eefaa34, the spare cells and the
metal-only revision, whose scripts outside the build still read the kit's
abstracts, and CI, which was run on its own (on a clean clone of eefaa34,
passed in 1,637 s).
