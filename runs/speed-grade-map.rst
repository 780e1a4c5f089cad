.. ==============================================================================
.. speed-grade-map.rst    Run G01, release 1.1's routed base timed at 90 MHz
.. ==============================================================================

==================================================
Run G01: Release 1.1's Routed Base Timed at 90 MHz
==================================================

1. What was run
===============

Before any RTL change for the speed grade ``bmc_90``, the routed base of
release 1.1 was timed again under the speed grade's functional constraints,
``constraints/bmc_90_func.sdc``: ``clk_core`` at 11.111 ns with 0.334 ns of
setup uncertainty, everything else as in ``constraints/bmc_func.sdc``. The
database was the final database of run R15, whose final DEF run R16 showed
equal to its own, so it is release 1.1's layout. Its parasitics were
extracted at ss_100C_1v60 with ``checks/extract.tcl``, and
``scripts/timing_map.tcl`` sorted the worst path of every failing setup
endpoint by the unit that holds the endpoint and by kind:

- ``sram``: the path starts or ends at an SRAM pin
- ``skew``: the launch clock arrives late enough that the path would meet
  with launch and capture clocks equal
- ``wire``: the nets take more than a third of the data path's delay
- ``logic``: the rest, logic depth

This netlist was mapped against 13.333 ns. Only setup in ``func`` at ss was
mapped; hold and the test modes do not change with the core clock's period.

2. Result
=========

72 endpoints fail, all on ``clk_core``, all of kind ``logic`` but for six
whose launch arrives 0.07 to 0.16 ns late, which is less than what their
logic misses by in five of them. No SRAM pin, no long wire and no port fails.

.. list-table:: Failing setup endpoints at ss_100C_1v60, 11.111 ns
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst slack (ns)
     - Worst path
   * - Delay fit's CORDIC (``u_updater.u_cordic``)
     - 26
     - −1.321
     - ``iteration[0]`` through two ``mux4`` levels of the shift by the
       iteration count into the 24-bit add of ``y``, 19 levels
   * - Lane's product trees (``u_lane.product_sum_q``, ``product_carry_q``,
       tree 0)
     - 32
     - −1.250
     - ``stage_valid[5]``, the multiplicand select, through its buffers to
       64 multiplexers, then the Booth rows and the carry-save tree, 19
       levels
   * - Lane's residual (``u_lane.error``)
     - 8
     - −0.618
     - ``product_carry_q`` through the 33-bit add and the saturation
   * - Lane's bins (``u_lane.lower``, ``upper``) from the work banks'
       read registers
     - 4
     - −0.350
     - ``u_work00.read_data1`` through the bin sum into ``lower``
   * - Others, one endpoint each: ``u_updater.coef_data``,
       ``u_updater.u_step_multiplier.product``, ``u_pipe0.windowed``,
       ``u_updater.fit_sum``
     - 4
     - −0.096 to −0.022
     - a coefficient read, the step multiplier's last add, the window
       product, the fit operand

.. code-block:: text

   72 failing endpoints
     slack below -1.0          5
     slack -1.0 to -0.5       27
     slack -0.5 to -0.2       15
     slack -0.2 to 0          25

   u_updater.u_cordic.iteration[0]/CLK   2.881
   u_updater.u_cordic.iteration[0]/Q     3.929   fanout 18
   place10648/X, place10647/X            5.222   buffers of the iteration count
   _55701_/X (mux4_2)                    6.632
   _55702_/X (mux4_2)                    8.051   shift by the iteration count
   ... 24-bit add, 12 levels
   u_updater.u_cordic.y[23]/D           14.506   required 13.185, slack -1.321

   u_lane.stage_valid[5]/CLK             2.905
   u_lane.stage_valid[5]/Q               4.113   fanout 9, 0.124 pF
   place12174/X, place12173/X            5.420   buffers of the select
   _33864_/X (mux2_4)                    6.277   multiplicand, fanout 15
   place10497/X (buf_6)                  6.754   fanout 18
   ... Booth row and carry-save tree, 13 levels
   u_lane.product_sum_q[0][48]/D        14.338   required 13.089, slack -1.250

3. Causes and fixes
===================

- CORDIC: logic depth. The shift by the iteration count and the add share
  one cycle. The delay fit has cycle slack: a region's delay is taken 15
  cycles after its CORDIC starts, and only region 2's is sent directly, 37
  cycles after its start. With ``GRADE`` = 90 each iteration takes two
  cycles, the first registering the shifted operands, the angle and the
  direction, and regions 0 and 1 take their delay 30 cycles after the start.
  Every stream cycle stays as it was.
- Lane product trees: the select of the multiplicands takes 3.85 ns from
  the clock pin to the tree's first row, 1.2 ns of it in the loaded flop.
  The lane's cycles are fixed, so the fix stays within the cycle: with
  ``GRADE`` = 90 each term of each tree has its own copy of the select.
- Lane residual, bins and the rest: the netlist was mapped against
  13.333 ns, with ``maj3`` carry chains and slow ``or4b`` and ``mux`` cells
  on these paths. The speed grade maps against 11.111 ns; these groups are
  judged again on its placed netlist before any change is made for them.

The comparison that section 3 of the issue asks for: with both changes in
and ``GRADE`` at its default, ``bmc``'s synthesized netlist is byte-equal to
release 1.1's (run R15's ``synth.v``), and so is ``bmc_one_pipe``'s. Forms
that were tried and made the netlist differ, though they folded to the same
logic, are listed in section 7.3 of the Gostyn-BMC Block Specification.
