.. ==============================================================================
.. spares.rst    Runs S01 to S04, the base with spare clusters
.. ==============================================================================

=====================================
Runs S01 to S04: Base with Spare Cells
=====================================

The base revision was rebuilt with spare clusters placed after global
placement and fixed before detailed placement, and with every output driven
from a buffer at its pin. Each run started from the RTL of release 1.2 on 8
threads, in a worktree of its own.

1. Run S01: fixed flops sized up
================================

The first clusters (100, covering the cells of global placement) held two
``sdfrtp_2`` flops each. The scan stage stitched them into the chains, and its
``repair_design`` sized four of them up to ``sdfrtp_4`` over their fixed
neighbours, so the legalizer stopped:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (4).
    spare_029_sdfrtp_2_1 (sky130_fd_sc_hd__sdfrtp_4) overlaps spare_029_mux2_2_1 (sky130_fd_sc_hd__mux2_2)
   [ERROR DPL-0033] detailed placement checks failed.

Kept from optimization, the flops stopped the buffering of the reset net
(``RSZ-3006``) in a trial on the placed database, since a kept load cannot be
moved to a new net. The cluster flops are therefore ``sdfrtp_4``, the largest
drive, which repair cannot size up.

2. Run S02: spare flops stretch the tree
========================================

With ``sdfrtp_4`` flops the run reached the clock tree. The tree stage cuts the
ungated registers into regions of about 100, each with a branch, and the 196
spare flops on ``clk_core`` fell into those regions. One region of 106 pins
stretched from the sequencer over the core, its branch arrived at 3.636 ns at
ss, and every other branch was padded up to it:

.. list-table:: clk_core insertion at ss after the tree stage
   :header-rows: 1

   * - Run
     - Mean (ns)
     - Largest (ns)
     - Branches
   * - R17 (release 1.2)
     - 2.922
     - 3.056
     - 71
   * - S02
     - 3.683
     - 3.818
     - 73
   * - S03
     - 3.206
     - 3.337
     - 101
   * - S04
     - 3.147
     - 3.316
     - 113

From S03 on, the spare flops take regions of about six of their own, their
branches are padded like the others but do not set the target, and the trunk
aims at the centre of the registers without them.

3. Run S03: a buffer out of reach
=================================

The floorplan check on the placed database that S02 and S03 shared found a
cell 331.2 µm from the nearest cluster, ``wire12449``, a ``buf_6`` that repair
had put at
(425.96, 1476.96) µm in the channel between ``u_snap1`` and ``u_snap3``, where
global placement had left no cell. The clusters were placed to cover the cells
of global placement only, so from S04 on they cover every point of the rows
within 143 µm (Gostyn-BMC Block Specification, section 8.1), 135 clusters in
all. The same check also traced the spare flops' resets only as far as the
first net, which repair had split into a buffer tree; it now traces them
through the buffers to their source.

4. Run S04
==========

S04 placed 135 clusters (2,196 cells, 22,889 µm²) and passed every spare item
of the floorplan check on its placed and its tree databases. Routing took
2,647 s against 1,133 s in R17, with 2.26 m of wire against 2.09 m, and the
routed repair's first round took over an hour, with 12,206 router violations
after its first pass against 1,338 in R17.

The logic checks of the sign-off were run on S04's routed database before
its repair (``signoff run --only equiv,structure,crossings``, by hand, in a
scratch copy of the project). Equivalence with the synthesized netlist and
the crossings passed with the 264 spare flops in the chains, and the
structure check failed on the three control clusters alone:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 16 s
           fail drivers: 3 nets with drivers that can fight not listed under [[allow]] what = "drivers": spare_000_low, spare_001_low, spare_002_low

A control cluster carries the mix twice, and so carried two tie cells on one
tie net. Its second set of cells now shares the first set's tie cell.

5. Run S05: repeaters on the spare legs
=======================================

In S04's routed repair the slew repair split 23 legs of the spare branches,
up to 1.7 mm long from the branches at the centre to the leaves beside the
clusters, and the router then took over an hour to clear the first round's
12,206 violations. S05 started from S04's scan database and gave each spare
leg a clock buffer every 600 µm at the tree stage. The farthest spare
branches then arrived at 3.417 and 3.384 ns mean at ss, after the registers'
target of 3.155 ns, and the largest clk_core arrival at 3.505 ns, over the
3.5 ns cap, so the run was stopped there and the repeaters were taken out.
The spare flops' tree is open: the next base needs the legs short enough for
the routed repair and the spare flops within the cap.

6. Run S06: one repeater a millimetre
=====================================

S06 started from the RTL with the control clusters' single tie cell and gave
each spare leg one clock buffer for every full millimetre. After the tree
stage clk_core read 3.181 ns mean and 3.583 ns largest at ss, over the 3.5 ns
cap. The largest arrivals lie inside spare branches whose legs differ: in
branch 87 a leg of just over 1 mm took a repeater and its neighbour just
under 1 mm did not, and the branch's leaves spread from 3.074 to 3.566 ns
around a mean that the balancing held at the registers' target of 3.266 ns.
The spare flops' tree therefore needs its legs balanced within a branch,
which trial C07 below tried.

S06 was routed all the same. Routing took 4,080 s, with 2.30 m of wire, and
setup read +0.246 ns at ss on global-route parasitics. Its routed repair
split only 6 clock legs, against S04's 23, and routed 229 nets again, but
the router's first pass still left 9,876 violations, against 1,338 in R17.
The clock legs are therefore not the main cause. The routed base with spares
is harder for the detailed router throughout: each cluster ties 26 inputs
to its tie cell on li1 and met1, and the clusters stand on a grid through
the central band. The run was stopped in that pass.

7. The derivative and the speed grade
=====================================

The changes of release 1.3 act on the base alone. To see that they leave the
derivative and the speed grade as released, their flows were run from the
RTL through the tree stage on 7 threads, as in release runs P04 and G14, at
commit c814690. For each, the synthesized netlist and the global placement
database were byte-equal to the release run's, and the DEFs written from the
placed and the tree databases equal the release run's. The later stages'
scripts are those of release 1.2 unchanged. Neither level was routed.

8. Trial C07: equal repeaters within a spare branch
===================================================

C07 ran the tree stage alone on S06's scan database with every leg of a
spare branch given as many repeaters as its longest leg has full
millimetres. clk_core then read 3.176 ns mean, 3.336 ns largest and 0.296 ns
of skew at ss, and the latest spare branch's leaves spread over 3.281 to
3.284 ns. This is the tree that the next base run starts from; no routing was
run on it.
