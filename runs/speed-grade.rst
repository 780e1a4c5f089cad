.. ==============================================================================
.. speed-grade.rst    Runs G02 to G13, the 90 MHz speed grade to GDS
.. ==============================================================================

===================================================
Runs G02 to G13: 90 MHz Speed Grade from RTL to GDS
===================================================

1. Run G02, first layout
========================

Run G02 built ``bmc_90`` from synthesis to GDS with
``make LEVEL=bmc_90 THREADS=8 finish`` in the working tree at commit
b4d86a4, with both RTL changes of run G01 in and the netlist mapped against
11.111 ns, and then ran ``signoff run signoff/bmc_90.toml -j 8 --record``
and ``make LEVEL=bmc_90 -k own-checks``.

Synthesis gave 36,031 cells (365 more than release 1.1's base) and
297,962.02 µm² of standard cells, 1,153.61 µm² more. The floorplan derived
the outline of section 7.4 of the Gostyn-BMC Block Specification from this
netlist, a die of 3,104.08 x 1,950.24 µm at 44.97% starting utilization,
which is held as a goal from this run on. The stages took 50 minutes on 8
threads: global placement 320 s, placement 113 s, the tree 110 s, routing
1,169 s and the routed repair 830 s in four rounds.

Global placement read +1.00 ns of setup slack with ideal clocks, and the
tree stage +0.372 ns with placement parasitics. At global route the worst
path was −0.770 ns on global-route parasitics, from
``u_pipe0.product_carry_q[0][35]`` to ``u_pipe0.write_bottom[9]``, which the
repair there brought to +0.053 ns. Global routing ended with no overflow:
met1 15.45%, met2 16.14%, met3 7.66% and met4 5.40% of their capacity in
the congestion map below (the routing stage's adjustments, run again on
the tree's database with ``scripts/congestion_image.tcl``). The demand
follows the base's: the channel between the work banks and the pipe-lane
band across the centre.

.. image:: speed-grade-global-route-met2.png

The sign-off run ended in SIGNOFF FAIL with 27 checks passed and two failed:

.. code-block:: text

   FAIL  slack        71 of 72 items passed
         fail setup/func/ss_100C_1v60: -0.11796 ns (at least 0),
         u_lane.multiplicand_select[0]/Q to u_lane.product_sum_q[0][49]/D;
         4 of 9309 endpoints miss, by 0.2033 ns in all
   FAIL  drc          3 of 4 items passed
         fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually
         merged if less than : 0.27um' at (2226.02, 1056.85) in bmc

Every own check passed: scan shift through the eight chains (118 band flops
and 4,268 core flops in chains of 609 to 613), the four-state runs of the
RTL and the final netlist, insertion delay at every corner and mode
(``clk_core`` 3.200 ns largest and 2.969 ns mean at ss), utilization,
floorplan, clock-pin slew, and the largest output slew, 0.117 ns at
``coef_data[42]``.

The two failures and their causes:

- Setup: the four endpoints are in the lane's product tree 0, behind the
  select copy that G01's fix gave it. The select's share fell from 3.85 ns
  to 2.93 ns, but the multiplexer after it is a ``mux2_1`` driving 42 fF
  (1.13 ns), and the tree keeps two ``maj3_1`` of 0.9 and 1.1 ns. The repair
  at global route saw +0.053 ns there, on global-route parasitics, and the
  extracted wires gave −0.118 ns. The fix is a routed ECO on the extracted
  wires: the routed repair stage of the speed grade also counts endpoints
  under 0.05 ns of setup slack and runs ``repair_timing -setup`` before its
  incremental routing (``flow/repair.tcl``).
- DRC: an ``and2_0`` abutted a ``buf_1``. The NPC shape of ``and2_0``
  reaches its left edge only between 0.975 and 1.345 µm and steps up to
  1.9 µm at 0.16 µm inside the cell, while that of ``buf_1`` reaches 1.41 µm
  at its right edge, so the two leave a notch 0.16 µm wide. Of the kit's
  cells only ``conb_1`` (both sides) and ``and2_0`` (left side) have an NPC
  step within 0.27 µm of an edge that the shape reaches, read from the kit's
  GDS; the flow already padded ``conb_1``. The speed grade now pads
  ``and2_0`` on its left in every legalization (``pad_cells`` in
  ``flow/setup.tcl``), which needs a new placement.

2. Run G03, setup repair on the routed wires of G02
===================================================

Run G03 ran the routed repair stage again on G02's routed database with the
setup repair in (commit b956073), on 8 threads. Its first round counted 146
slew violations and 5 endpoints under the 0.05 ns margin, worst −0.142 ns on
the stage's own extraction, and ``repair_timing -setup`` resized 9 cells,
which took the worst endpoint to +0.061 ns on its estimate. After the
round's incremental routing OpenROAD stopped with signal 11, in
``RepairAntennas::setDiodeLoc``, the antenna repair of the round. The same
stage run a second time stopped at the same point, so the crash follows
from the database and not from the threads. Round 1 of G02, which had the
same 146 slew repairs and no setup repair, had passed. The database was left, and runs G04 and G05 started from a new
placement with the ``and2_0`` padding.

3. Runs G04 to G06, padding and setup margins
=============================================

Each of these runs was made in a work tree of its own on 7 threads, the
speed grade's share in ``make signoff``.

- G04 (commit 8a17cb2) placed the design again with ``and2_0`` padded on its
  left. Its placement differed from G02's only around the 18 ``and2_0``
  cells, and two of them, placed flipped (FN and S), still had a neighbour
  against their NPC step, which a flipped cell has on its placed right. It
  was stopped during routing.
- G05 (commit 90ddcf3) took G04's tree and repaired setup at global route to
  a margin of 0.25 ns instead of 0.05 ns (59 endpoints, 74 cells resized, 10
  buffers), which left +0.251 ns on global-route parasitics. After routing
  the worst path read −0.108 ns, and a buffer on the lane's multiplicand
  select, a ``buf_1`` after the tree, had become a ``dlymetal6s2s_1``
  (0.489 ns). The routed repair's rounds read −0.043, −0.304, −0.154 and
  −0.200 ns at 3 to 5 endpoints of tree 0, each round's setup repair
  undone by the next round's routing and buffers; none of them crashed.
  The final database, extracted with ``checks/extract.tcl`` and timed with
  ``scripts/timing_map.tcl``, failed at four endpoints, worst −0.324 ns:
  the select copy's clock arrived 0.33 ns later than the products' (the
  copy on the ungated branch behind five pad buffers, the products behind
  the lane's clock gate), and its path ran through two ``xnor3_2`` of
  1.2 ns each.
- G06 (commit 3cce914, then its hold margins) padded ``and2_0`` on both
  sides and kept the setup margin in every hold repair. The same buffer
  again became a delay cell during routing, so the hold repair's margin was
  not the cause; the global-route stage had freed the delay cells for every
  repair in it. Its routed repair read −0.113 and −0.157 ns in its first two
  rounds, and it was stopped.

4. Runs G07 to G10
==================

- G07 (commit ab1bace) runs the select copies on the lane's gated clock, as
  the product registers that they feed, from synthesis on. After the tree
  the worst setup slack was +0.152 ns with placement parasitics, in pipe 0,
  and at global route −0.857 ns, which the repair there brought to
  +0.258 ns. Its routed repair read −0.175 ns in round 1 and −0.100 ns in
  round 2 at two endpoints of the lane's tree 0, and OpenROAD stopped with
  signal 11 in round 3.
- G08 (commit b2992cf) takes G07's tree and keeps the delay cells out of the
  electrical and setup repair at global route, for the speed grade only; its
  hold repair may still use them. The routed repair's first round read
  +0.042 ns at worst on the stage's own extraction, 160 slew violations, and
  resized two cells to the 0.05 ns margin. OpenROAD then stopped with
  signal 11 in that round.
- G09 (commit 08ae848) ran the routed repair again on G08's routed database,
  counting only endpoints with negative slack. Round 1 found none, so it
  made only the electrical repairs, and OpenROAD stopped with signal 11 in
  the same round. The stack trace of G08 and G09 is in
  ``RepairAntennas::setDiodeLoc``, called from the second
  ``repair_antennas`` of the round: the first had inserted 14 diodes and the
  round's routing had left 4 violations. The crashes of G03 and G07 have
  the same stack trace. Since G09 made no setup repair, the setup repair is
  not their cause.
- G10 (commit cfe3046) ran the routed repair again on G08's routed
  database with one antenna pass in each process, and rounds that count the
  antenna violations left. Its four rounds read no failing endpoint, one
  (−0.095 ns), one (−0.108 ns) and none on the stage's own extraction, with
  160, 39, 6 and 6 slew violations under the stage's 0.73 ns, and no
  crash. Hold was +0.070 ns at worst on the routed wires in every mode.

5. Sign-off of run G10
======================

G10's database is G07's placement and tree (commit ab1bace), G08's routing
(commit b2992cf) and its own routed repair (commit cfe3046); the scripts of
each stage were those of commit cfe3046 for that stage. The sign-off run
``signoff run signoff/bmc_90.toml -j 8 --record`` was started before the
speed grade's top-level copy ``build/bmc_90/rtl/bmc.sv`` had been written,
which ``make signoff-level`` writes first, so every check that reads the
design's files stopped on it (design, bench, coverage, mutants, gatesim,
rtl, power, ir and goals). A second run,
``--only design,bench,coverage,mutants,gatesim``, after the copy was
written, passed design, bench, coverage and gatesim. The rest of the first
run:

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing, corners, parasitics, clocks, constrained, exceptions, sdc,
         placement, grid, structure, crossings, equiv, size
   FAIL  electrical   25 of 28 items passed
         fail slew/func/ss_100C_1v60: 3 pins over; worst _44158_/A 0.7551 ns
         (at most 0.75), _44074_/C 0.7551 ns (at most 0.75)

.. list-table:: Figures of run G10's sign-off
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Setup slack, ``func``
     - +0.062 ns (``u_lane.multiplicand_select[0]`` to ``u_lane.product_sum_q[0][49]``)
     - +2.701 ns
     - +3.470 ns
   * - Hold slack, every mode
     - +0.273 ns
     - +0.135 ns
     - +0.072 ns (``u_capture.sample_word1[5]`` to an SRAM data pin, estimate)
   * - Setup slack, test modes
     - +7.461 ns
     - +8.725 ns
     - +9.207 ns
   * - ``clk_core`` insertion, largest and mean (own check)
     - 3.058 and 2.903 ns
     - 1.732 and 1.625 ns
     - 1.162 and 1.089 ns
   * - ``clk_band`` insertion, largest and mean (own check)
     - 2.666 and 2.428 ns
     - 1.460 and 1.341 ns
     - 0.976 and 0.891 ns

The port-register skew was 0.168 ns, the largest clock-pin slew 109.6 ps at
tt, the cell area 409,597 µm² at 47.83% final utilization, and the wire
2.11 m. Every own check passed: the eight scan chains (118, 609, 613, 609,
609, 609, 609 and 610 flops), the four-state runs of the RTL and of the
final netlist, insertion at every corner and mode, utilization, floorplan,
clock-pin slew and the largest output slew, 0.117 ns at ``coef_data[38]``.
The picture is G10's routed database.

.. image:: speed-grade-route.png

The three pins over the slew limit are on one net, ``_23067_``, driven by
``_44073_`` in the lane. The routed repair read them at 0.76 ns against its
own 0.73 ns in its fourth round, and its ``repair_design`` left them; their
loads lie 65.9 µm from the driver, under the 150 µm at which the stage
splits a leg.

6. Run G11, two more rounds on G10
==================================

With the Makefile's rounds raised to six for the speed grade, G11 ran rounds
5 and 6 of the routed repair on a copy of G10's repaired database, by the
recipe's own commands. Round 5 counted the same three pins, no failing
endpoint and no antenna violation, left the net as it was and changed
nothing, so the rounds stopped. G11 was not signed off.

A step that gave the driver of such a short net the next drive strength of
its cell was then tried as round 6 on the same database (run G12, from a
work branch that was not merged). The net's driver, ``_44073_``, is already
an ``xnor2_4``, the largest ``xnor2`` of the library, so the step changed
nothing and was not kept. The record of G11 named the load ``_44158_`` as
on the lane's critical path; the paths read in run G13 show that it is not.

7. Run G13, a lighter load on the short net
===========================================

On G10's final database and G10's sign-off parasitics at ss, with
propagated clocks, the net ``_23067_`` reads 0.064 pF: 0.043 pF of wire,
0.017 pF at ``_44158_/A`` (an ``xnor2_4``) and 0.003 pF at ``_44074_/C``
(a ``maj3_1``). Its driver ``_44073_`` has a rising input of 0.539 ns from
an ``a22oi_4``. The worst path through ``_44074_/C`` has +0.109 ns and
ends at ``u_lane.product_carry_q[0][49]``; the worst through ``_44158_/A``
has +1.314 ns. With ``_44158_`` as an ``xnor2_2`` on the same parasitics
the net read 0.668 ns, the path through ``_44074_`` +0.153 ns and that
through ``_44158_`` +1.157 ns, with no new slew violation; as an
``xnor2_1``, 0.622 ns on the net but 0.947 ns at its own output.

The routed repair therefore gives a load with time to spare a smaller drive
strength of its own cell, for a net under 150 µm that ``repair_design``
leaves over the stage's 0.73 ns (commit 1a75d49, section 7.5 of the
Gostyn-BMC Block Specification). G13 ran it as round 7 on G11's database
in a work tree on 7 threads, then the recipe's round 8, the hold repairs,
the finish and the GDS by the recipe's own commands:

.. code-block:: text

   round 7: 3 slew and 0 capacitance violations at ss_100C_1v60
   round 7: _44158_ sized from sky130_fd_sc_hd__xnor2_4 to sky130_fd_sc_hd__xnor2_2
            on _23067_: slew 0.755 to 0.668 ns, slack through it 0.617 ns
   repair: nets routed again: 3
   round 8: 0 slew and 0 capacitance violations at ss_100C_1v60
   round 8: clean

``make LEVEL=bmc_90 THREADS=7 signoff-level`` in that work tree then ended
in SIGNOFF PASS. The lock check had nothing to compare there, since the
work tree stands outside the project's folder; every other check ran.

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        72 of 72 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS bmc_90: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its timing figures equal G10's, and its cell area is 409,585 µm², 12 µm²
less; G10's sign-off had no power figure. Setup +0.063 ns at ss, +2.701 ns at tt and +3.470 ns at ff
in ``func``; +7.461 ns in the test modes; hold +0.072 ns at ff (an SRAM
data pin, estimate), +0.135 ns at tt and +0.273 ns at ss; 137.6 mW with the
workload's activity (estimate); IR drop 7.1 mV (0.39%). Every own check
passed, with the figures of G10: the eight chains, the four-state runs of
the RTL and the final netlist, insertion (``clk_core`` 3.057 and 2.903 ns
largest and mean at ss), utilization (46.84%, 47.83% with taps), floorplan,
the clock-slew check (sign-off read 109.6 ps at a clock pin), and the
largest output slew, 0.117 ns at ``coef_data[38]``.
A run of the figure checks with ``--record`` wrote the speed grade's rows
of ``runs/signoff.csv``.

The worst paths of G13's sign-off at ss, and the hold path at ff:

.. code-block:: text

   func    ss  +0.063 ns  u_lane.multiplicand_select[0] to u_lane.product_sum_q[0][49]
                          (clk_core, lane product tree 0)
   shift   ss  +7.461 ns  u_capture.frame_ready[0] (clk_band) to
                          u_sequencer.u_ready0_sync.stage1 (clk_core), path delay
   capture ss  +7.461 ns  the same path
   func    ff  hold +0.072 ns  u_capture.sample_word1[5] to u_snap1.g_2kbyte.u_macro/din0[5]
        0.7789 ^ u_capture.sample_word1[5]/CLK (sky130_fd_sc_hd__sdfxtp_2)
        1.0259 v u_capture.sample_word1[5]/Q (sky130_fd_sc_hd__sdfxtp_2)
        1.0281 v u_snap1.g_2kbyte.u_macro/din0[5] (sky130_sram_2kbyte_1rw1r_32x512_8)
        0.9759 ^ u_snap1.g_2kbyte.u_macro/clk0, behind 11 clock pad buffers

8. Run G14, the release run
===========================

The release run of release 1.2 rebuilt the speed grade from the RTL in a
clean clone of commit 3582d4a on 7 threads, as run G14. Its databases equal
G10's through routing, its routed repair lightened the same net in round 3
and was clean in round 5, and its sign-off under the release bars ended in
SIGNOFF PASS with setup +0.102 ns at ss and hold +0.072 ns at ff; every own
check passed. Its record is ``runs/release-1.2.rst``.
