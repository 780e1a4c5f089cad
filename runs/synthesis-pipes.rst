.. ==============================================================================
.. synthesis-pipes.rst    Run R02, cell counts for one and two pipes
.. ==============================================================================

==========================================
Run R02: Cell Counts for One and Two Pipes
==========================================

The number of butterfly pipes is set by the parameter ``PIPES``. The plan sets
it after the first synthesis to the value whose cell count is nearest 37,000.
Both values were synthesized with the committed flow (``flow/synth.tcl``,
ss_100C_1v60) on the RTL of commit 9dc861a.

.. list-table:: Cell counts at the first synthesis
   :header-rows: 1

   * - ``PIPES``
     - Macros
     - Cells
     - Standard-cell area (µm²)
     - Distance from 37,000
   * - 1
     - 8
     - 26,451
     - 220,532
     - −10,549
   * - 2
     - 10
     - 35,656
     - 296,139
     - −1,344

Two pipes are nearest, so ``PIPES`` stays 2, the block keeps ten macros, and
the throughput limit stays at 2,200 cycles per set. One pipe gives 3,911
cycles per set in simulation, which is within the plan's one-pipe limit of
4,400 but not within 2,200.

The count moved during the first hour of design. The trial flow of run R01,
with ripple adders, counted 43,743 cells for two pipes and was not run for one
pipe. The RTL before the lane's product trees were shared (commit 7c2883a)
counts 41,450 cells for two pipes and 32,091 for one with the committed flow,
so two pipes were nearest there too, by 4,450 against 4,909. The sharing was
made for area, and it did not change the choice.
