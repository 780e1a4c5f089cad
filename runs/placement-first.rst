.. ==============================================================================
.. placement-first.rst    Run R03, first placement on the designed floorplan
.. ==============================================================================

=========================================================
Run R03: First Placement on the Designed Floorplan
=========================================================

The committed flow (commit 779406a) synthesized the two-pipe design to 35,656
cells, sized the outline for 45.01% starting utilization at 1.6:1 (die
3,103.16 x 1,947.52 µm, core 3,082.92 x 1,925.76 µm), placed the ten macros
on the data flow, built the grid, replaced 4,323 flops by their scan twins and
placed the cells. The whole run took 6.7 minutes on 8 threads.

.. code-block:: text

   synth         29.50 s
   floorplan      1.87 s
   pdn            8.98 s
   global_place 319.56 s
   place         42.27 s

   worst slack max 1.74
   worst slack min 0.31
   tns max 0.00
   Design area 2793985 um^2 47% utilization.

The worst ``clk_core`` path runs from the CORDIC's iteration counter through
two mux4 levels (the shift by the iteration count) into the x adder, 10.7 ns
of 12.93 ns. ``clk_band`` has +3.30 ns, and its worst path is the band valid
inputs into the sample-cycle flop. The trial global route had no overflow on
any layer, with 11.2% of met1 and 10.8% of met2 in use.

.. list-table:: Channels of the floorplan
   :header-rows: 1

   * - Channel
     - Width (µm)
   * - Between stacked snapshot buffers
     - 66.46
   * - Snapshot column to the core's south and north edges
     - 28.78 and 31.44
   * - East of the snapshot column
     - 190.44
   * - Between work banks, and beside the accumulator
     - 125.12

The core is 1,925.76 µm tall, so five channels of 60 µm around the 1,666 µm
snapshot column do not fit at 45% and 1.6:1. The three inner channels were
kept at 66 µm and the two edge channels take the rest. The placed picture is
``runs/place.png``.

Clocks were ideal, scan chains were not stitched, and no routing, DRC or
sign-off was run on this database.
