.. ==============================================================================
.. release-1.1.rst    Runs R16, E06 and P03, the release run of three levels
.. ==============================================================================

==============================================================
Runs R16, E06 and P03: Release Run of Three Levels
==============================================================

1. Run
======

Release 1.1 is the ``make signoff THREADS=8 RELEASE=1`` of a clean clone of
commit 70f646c beside the locked limits, with an empty build folder. The
target builds the derivative ``bmc_one_pipe`` on 7 threads (run P03) beside
the base ``bmc`` on 8 (run R16), which is followed by its ECO revision
``bmc_eco`` (run E06). Each level's whole ``signoff`` run has the release
bars, under which no item may stand open, and compares the lock and the
record. Each level's own checks follow its sign-off. The run started at
12:37 and the derivative's part ended at 13:59.

2. The derivative, run P03
==========================

The derivative reached its GDS after 51 minutes and its sign-off ended
19 minutes later, in SIGNOFF PASS.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS bmc_one_pipe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed: the scan shift through each of the eight chains,
the insertion delay of each sink in every mode and corner (16 SRAM clock
pins of 16), the utilization, the floorplan check on the placed database,
the clock-slew check and both four-state runs. The final DEF and every
sign-off figure equal those of run P01, which was built on 8 threads in the
working tree, and the mutant survivors are the same (5, 14, 18, 91, 104 and
107, listed in the Gostyn-BMC Verification Plan).

3. The base, run R16
====================

The base reached its GDS after 61 minutes. Its stages took 3,675 s, of
which routing took 1,459 s and the routed repair 972 s in three rounds,
against 1,001 s in four rounds in run R14. The repair stopped after its
third round, which routed no net again, where R14 and R15 ran a fourth that
did the same.

.. code-block:: text

   round 3: 1 slew and 0 capacitance violations at ss_100C_1v60
   repair: nets routed again: 0
   round 3: nothing changed

Its sign-off ended in SIGNOFF PASS at 14:01.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The flow scripts now read ``LEVEL`` and the floorplan has a case for the
derivative, the repair stops after a round that changes nothing, and the
testbench's waits follow ``+set_cycles``. All of these are inputs of the
base's stages or of its sign-off. The comparison with release 1.0 (run R15)
is below. The final DEF equals R15's, header lines aside, and so do the
routed database's DEF and the global placement. Of the 98 figures of the
sign-off report only the bench's simulation time differs (13.0 s against
8.9 s). Every own check passed, and the self-test showed each of its eight
cases failing on its bad input, ``fourstate-one-pipe`` among them.

.. list-table:: Run R16 against run R15
   :header-rows: 1

   * - Item
     - R16
     - R15
   * - Final DEF of ``bmc``
     - equal to R15's
     -
   * - Worst setup slack, func, ss
     - +0.835 ns
     - +0.835 ns
   * - Worst hold slack, ff
     - +0.077 ns
     - +0.077 ns
   * - Core clock at ss, mean and largest (own check)
     - 2.866 and 3.094 ns
     - 2.866 and 3.094 ns
   * - Cells
     - 39,564 and 2,380 diodes
     - 39,564 and 2,380 diodes
   * - Power
     - 124.9 mW (estimate)
     - 124.9 mW (estimate)
   * - Bench simulation time
     - 13.0 s
     - 8.9 s

4. The ECO revision, run E06
============================

The ECO stage made the revision from R16's routed base in 11 minutes of
stage time, and its sign-off ended at 14:41 in SIGNOFF PASS with
``[frozen]`` clean and the netlist proved equal to the base's.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 237 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bmc_eco: 31 passed; not applicable: rebuilt, levels, faults

Its final DEF equals that of E05 in R15, and of the 104 figures of its
sign-off report only the bench's simulation time differs (10.0 s against
10.6 s). The stage's own count is unchanged: 390 cells added, 166 moved and
17 resized, 247 by the sign-off count. Every own check of the revision
passed.

5. Result
=========

The target ended with exit status 0 after 7,833 s (2 h 11 min). The three
levels are signed off under the release bars with every own check passing,
and ``bmc`` and ``bmc_eco`` are released again as 1.1 with the layouts and
figures of 1.0.

.. list-table:: Levels of release 1.1
   :header-rows: 1

   * - Level
     - Run
     - Setup at ss
     - Hold at ff
     - Core clock at ss, mean and largest
     - Cells and diodes
   * - ``bmc``
     - R16
     - +0.835 ns
     - +0.077 ns
     - 2.866 and 3.094 ns
     - 39,564 and 2,380
   * - ``bmc_eco``
     - E06
     - +0.783 ns
     - +0.077 ns
     - 2.867 and 3.094 ns
     - 390 added, 166 moved, 17 resized
   * - ``bmc_one_pipe``
     - P03
     - +0.319 ns
     - +0.099 ns
     - 3.008 and 3.174 ns
     - 29,721 and 1,803

On P03's final database and the own checks' parasitics,
``scripts/output_slew.tcl`` read the largest output slew at ss at 20 fF as
0.117 ns (``coef_data[43]``), and 0.519 ns (``coef_data[46]``) on R16's.

``make views THREADS=8`` then built the hand-off views of the three levels
in the same clone in 445 s, with exit status 0.
