.. ==============================================================================
.. release-1.2.rst    Runs R17, E07, G14 and P04, the release run of four levels
.. ==============================================================================

====================================================================
Runs R17, E07, G14 and P04: Release Run of Four Levels
====================================================================

1. Run
======

Release 1.2 is the ``make signoff THREADS=8 RELEASE=1`` of a clean clone of
commit 3582d4a beside the locked limits, with an empty build folder. The
target builds the base ``bmc`` on 8 threads (run R17), followed by its ECO
revision ``bmc_eco`` (run E07). Beside them, on 7 threads, it builds the
speed grade ``bmc_90`` (run G14) and then the derivative ``bmc_one_pipe``
(run P04). Each level's whole ``signoff`` run has the release bars, under
which no item may stand open, and compares the lock and the record. Each
level's own checks follow its sign-off. The run started at 22:24 and
ended at 00:42 with exit status 0 after 8,276 s (2 h 18 min).

The order followed the lengths of release 1.1 (run R16): the base and its
ECO revision took 2 h 11 min there, and the derivative 70 min, so the
speed grade, at about 90 minutes to its sign-off by run G10's stage times, went
first on the second set of threads.

2. The speed grade, run G14
===========================

The speed grade reached its GDS after 55 minutes. Its stages took 3,292 s,
of which routing took 1,087 s and the routed repair 1,435 s in five rounds.
The synthesized netlist and the global-placement, placement, tree and
routed databases are byte-equal to those of run G10, which was built on 7
threads in work trees, stage by stage, with the same scripts. The repair
rounds equal G10's up to round 2; in round 3 the short-net step of commit
1a75d49 lightened the net that G10 had left:

.. code-block:: text

   round 3: 6 slew and 0 capacitance violations at ss_100C_1v60
   round 3: 1 endpoints with negative setup slack, worst -0.108 ns
   round 3: _44158_ sized from sky130_fd_sc_hd__xnor2_4 to sky130_fd_sc_hd__xnor2_2
            on _23067_: slew 0.753 to 0.666 ns, slack through it 0.647 ns
   round 4: 3 slew and 0 capacitance violations at ss_100C_1v60
   round 5: 0 slew and 0 capacitance violations at ss_100C_1v60
   round 5: clean

Its sign-off ended at 23:38 in SIGNOFF PASS, with the lock, the outline
goal and the record (the rows of run G13) compared:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        72 of 72 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS bmc_90: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed: the scan shift through the eight chains (118, 609,
613, 609, 609, 609, 609 and 610 flops), the insertion delay of each sink in
every mode and corner (20 SRAM clock pins of 20), the utilization (44.97%
at the start, 46.84% final, 47.83% with taps), the floorplan check on the
placed database, the clock-slew check, the largest output slew (0.117 ns at
``coef_data[38]``) and both four-state runs.

.. list-table:: Figures of run G14
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Setup slack, ``func``
     - +0.102 ns
     - +2.700 ns
     - +3.469 ns
   * - Setup slack, ``shift`` and ``capture``
     - +7.461 ns
     - +8.725 ns
     - +9.207 ns
   * - Hold slack, every mode
     - +0.273 ns
     - +0.135 ns
     - +0.072 ns (an SRAM data pin, estimate)
   * - ``clk_core`` insertion, largest and mean (own check)
     - 3.057 and 2.904 ns
     - 1.732 and 1.625 ns
     - 1.162 and 1.089 ns
   * - ``clk_band`` insertion, largest and mean (own check)
     - 2.666 and 2.428 ns
     - 1.460 and 1.341 ns
     - 0.976 and 0.891 ns

The port-register skew was 0.169 ns on ``clk_core`` and 0.144 ns on
``clk_band`` at ss, and the largest clock-pin slew 109.6 ps at tt. The
placed design has 42,432 cells with diodes and 409,580 µm² of standard
cells, on 2.11 m of wire. The power with the ``workload`` run's activity at
90 MHz was 137.6 mW at tt, of which 93.4 mW is the SRAMs' typical view (an
estimate), and the static IR drop 0.39% (7.09 mV) on ``VPWR``. Coverage was
99.60% of lines and 98.92% of branches, and the mutant draw caught 27 of 30
over all modules and 17 of 20 in control, with the survivors of run G02.

The worst paths at ss, and the hold path at ff:

.. code-block:: text

   func    ss  +0.102 ns  u_lane.multiplicand_select[0] to u_lane.product_carry_q[0][49]
        2.9830 ^ u_lane.multiplicand_select[0]/CLK (sdfrtp_2), on the lane's gated clock
        3.9729 v u_lane.multiplicand_select[0]/Q
        5.0936 v _34924_/X (mux2_1)
        6.2279 ^ _44068_/Y (a22oi_4)
        7.8582 v _44074_/X (maj3_1)
        8.9359 v _44075_/X (maj3_1)
       13.1449 v u_lane.product_carry_q[0][49]/D, 11 more cells of the tree
   shift   ss  +7.461 ns  u_capture.frame_ready[0] (clk_band) to
                          u_sequencer.u_ready0_sync.stage1 (clk_core), path delay
   capture ss  +7.461 ns  the same path
   func    ff  hold +0.072 ns  u_capture.sample_word1[5] to u_snap1.g_2kbyte.u_macro/din0[5]
        0.7789 ^ u_capture.sample_word1[5]/CLK (sdfxtp_2)
        1.0259 v u_capture.sample_word1[5]/Q
        1.0281 v u_snap1.g_2kbyte.u_macro/din0[5]
        0.9759 ^ u_snap1.g_2kbyte.u_macro/clk0, behind 11 clock pad buffers

.. image:: speed-grade-route-g14.png

Global routing of G14's tree database by ``scripts/congestion_image.tcl``,
with the routing stage's adjustments (met1 0.30, met2 0.30, met3 0.10,
met4 0), ended with no overflow: met1 15.62%, met2 16.23%, met3 7.61% and
met4 5.27% of their capacity, 2.74 m of guides. The map of met2 below
shows the demand in the channel between the work banks and in the lane and
pipe band across the centre, as in run G02.

.. image:: speed-grade-global-route-met2-g14.png

3. The base, run R17
====================

The base reached its GDS after 47 minutes. Its stages took 2,836 s, of
which routing took 1,133 s and the routed repair 746 s in three rounds, the
third of which changed nothing, as in R16. Its sign-off ended at 23:31 in
SIGNOFF PASS.

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF PASS bmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The synthesized netlist and the global-placement, placement, tree and
routed databases are byte-equal to R15's, and the final DEF equals R15's,
header lines aside, as R16's did. Of the 98 figures of the sign-off report
three differ from R15's, which R16's equalled but for the bench's time:

.. list-table:: Run R17 against run R15
   :header-rows: 1

   * - Figure
     - R17
     - R15
     - Cause
   * - Lines covered
     - 970 of 974 (99.589%)
     - 968 of 972 (99.588%)
     - The RTL gained ``GRADE``'s branches; two more lines and two more
       branches count, all covered, and the same four lines and four
       branches stay uncovered.
   * - Branches covered
     - 364 of 368 (98.913%)
     - 362 of 366 (98.907%)
     - as above
   * - RTL simulation time
     - 9.08 s
     - 8.94 s
     - the machine's load

Every own check passed, and the self-test showed each of its eight cases
failing on its bad input.

4. The ECO revision, run E07
============================

The ECO stage made the revision from R17's routed base in 560 s of stage
time, and its sign-off ended at 00:05 in SIGNOFF PASS with ``[frozen]``
clean and the netlist proved equal to the base's.

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS bmc_eco: 31 passed; not applicable: rebuilt, levels, faults

Its final DEF equals that of E05 in R15, header lines aside, and of the 104
figures of its sign-off report the same three as the base's differ, for the
same causes (RTL simulation time 9.42 s against 10.59 s). Every own check
of the revision passed.

5. The derivative, run P04
==========================

The derivative's part started at 23:43, once the speed grade's own checks
had ended. It reached its GDS after 39 minutes and its sign-off ended at
00:38 in SIGNOFF PASS.

.. code-block:: text

   PASS  record       14 of 14 items passed
   SIGNOFF PASS bmc_one_pipe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its final DEF equals that of run P01, header lines aside, as P03's did, and
its main figures equal P03's: setup +0.319 ns at ss, hold +0.099 ns at ff,
98.3 mW, 29,721 cells and 1,803 diodes, 310,370 µm² of standard cells.
Its coverage counts grew as the base's, by covered lines and branches of
``GRADE`` (99.387% of lines and 98.684% of branches, against 99.386% and
98.677% in a run of its bench before ``GRADE`` was added). Every own check
passed, with the chains of P03 (118, 463 and six of 459 flops), the largest
output slew of 0.117 ns at ``coef_data[43]``, and insertion of 3.174 and
3.008 ns, largest and mean, on ``clk_core`` at ss.

6. Result
=========

The target ended with exit status 0 after 8,276 s. The four levels are
signed off under the release bars with every own check passing. ``bmc``,
``bmc_eco`` and ``bmc_one_pipe`` are released again as 1.2 with the layouts
and figures of release 1.1, and ``bmc_90`` is released for the first time.
The speed grade's rows of ``runs/signoff.csv`` are run G13's, against which
G14's record check passed; G14's figures differ from them only in setup
slack (+0.102 against +0.063 ns), cell area (5 µm² less), wire and power
(below 0.01%).

.. list-table:: Levels of release 1.2
   :header-rows: 1

   * - Level
     - Run
     - Setup at ss
     - Hold at ff
     - Core clock at ss, mean and largest
     - Cells and diodes
   * - ``bmc``
     - R17
     - +0.835 ns
     - +0.077 ns
     - 2.866 and 3.094 ns
     - 39,564 and 2,380
   * - ``bmc_eco``
     - E07
     - +0.783 ns
     - +0.077 ns
     - 2.867 and 3.094 ns
     - 390 added, 166 moved, 17 resized
   * - ``bmc_90``
     - G14
     - +0.102 ns (core clock 11.111 ns)
     - +0.072 ns
     - 2.904 and 3.057 ns
     - 42,432 placed
   * - ``bmc_one_pipe``
     - P04
     - +0.319 ns
     - +0.099 ns
     - 3.008 and 3.174 ns
     - 29,721 and 1,803

``make views THREADS=8`` then built the hand-off views of the four levels
in the same clone in 515 s, with exit status 0. Each corner's parasitics,
timing and SDC came from an OpenROAD session of that corner alone, and each
timing model from another; the speed grade's rising clock-to-output at
``coef_data[0]`` reads 4.590, 2.479 and 1.615 ns at ss, tt and ff at the
tables' smallest slew and load.
