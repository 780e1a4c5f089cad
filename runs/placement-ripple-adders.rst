.. ==============================================================================
.. placement-ripple-adders.rst    Run R01, trial placement with ripple adders
.. ==============================================================================

===========================================
Run R01: Trial Placement With Ripple Adders
===========================================

The first synthesis of the complete RTL (commit 68b2543) was placed with the
trial flow, which mapped the logic with Yosys's default ABC script at a delay
target of 13.333 ns. Global placement reached a worst setup slack of −4.88 ns
on ``clk_core`` at ss_100C_1v60, with ideal clocks and placement parasitics,
and a total of −144.5 ns. ``clk_band`` had +3.27 ns.

.. code-block:: text

   worst slack max -4.88
   tns max -144.53
   u_updater.u_step_multiplier.product[49]/D   12.45   17.34   -4.88 (VIOLATED)
   u_lane.gradient_im[23]/D                    12.46   16.93   -4.48 (VIOLATED)
   u_updater.u_cordic.x[23]/D                  12.47   16.30   -3.84 (VIOLATED)
   u_acc.g_2kbyte.u_macro/din0[31]             12.83   16.27   -3.44 (VIOLATED)

Every failing path ended in a chain of ``maj3`` cells, one per bit, at about
0.7 ns each. Yosys builds prefix (Brent-Kung or Kogge-Stone) carry networks
for the adders, but ABC's default script rewrites them back into ripple
carries, because its own delay estimate of each stage is below the target.
The same netlist timed unplaced showed the lane's 17-bit butterfly sum at
14.8 ns.

The fix was made in synthesis, not in the RTL. ABC now maps with structural
choices only (``&st; &dch; &nf``), which keeps the prefix carry networks. On
the same RTL the worst unplaced path fell from 14.8 ns to 9.5 ns. The RTL was
changed at the same time for area (the lane's product trees are shared between
c·u, \|u\|² and e·conj(u), which a pair uses in different cycles), and run R03
placed the result with +1.74 ns of slack.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - R01
     - R03
   * - Cells after synthesis
     - 43,743
     - 35,656
   * - Worst setup slack, ``clk_core``
     - −4.88 ns
     - +1.74 ns
   * - Total negative slack
     - −144.5 ns
     - 0

Hold, routing and DRC were not run on R01.
