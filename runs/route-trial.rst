.. ==============================================================================
.. route-trial.rst    Run R04, first route to GDS and first sign-off run
.. ==============================================================================

==================================================
Run R04: First Route to GDS and First Sign-off Run
==================================================

The placed database of run R03 was taken through scan stitching, the clock
trees, routing, fill and GDS in a trial folder, and the whole ``signoff`` run
was made once on the result, to judge every check early. The stage scripts
were the trial copies of ``flow/scan.tcl``, ``cts.tcl``, ``route.tcl`` and
``finish.tcl``. The trial database was rewritten about six minutes into the
sign-off run, so its later checks (``lvs``, ``drc``) may have read the newer
copy.

Scan stitching made eight chains: chain 0 holds the 118 ``clk_band`` flops,
and chains 1 to 7 hold the 4,205 ``clk_core`` flops, 600 to 603 each. The
clock trees were built from a trunk at each clock pin, and the SRAM clock pins
were balanced against the register mean.

.. code-block:: text

   clock     scene      min    mean     max    skew leaves
   clk_core  ss_100C_1v60   1.784   2.170   2.401   0.616   4205
   clk_band  ss_100C_1v60   2.107   2.239   2.338   0.231    118

   Total          2449266        291715           11.91%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

.. list-table:: Worst slack in ns from the sign-off run (setup / hold)
   :header-rows: 1

   * - Mode
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - func
     - +0.682 / +0.254
     - +4.246 / +0.090
     - +4.779 / +0.031
   * - shift
     - −8.406 / +0.254
     - −4.610 / +0.090
     - −3.012 / +0.031
   * - capture
     - −8.406 / +0.254
     - −4.610 / +0.090
     - −3.012 / +0.031

The functional mode meets setup and hold at every corner, and the insertion
delay is within its caps (3.5 ns core, 3.0 ns band) at the slow corner. The
sign-off run passed lock, design, size, placement, grid, routing, antenna,
macros, corners, sdc, constrained, exceptions and lvs. Its misses, each with
its cause, are these.

.. list-table:: Misses of the first sign-off run
   :header-rows: 1

   * - Check
     - What was seen
     - Cause and next fix
   * - slack (shift, capture)
     - recovery −8.41 ns from ``rst_core_n`` to 388 flops at ss
     - In test mode the reset synchronizer is bypassed, so the pin drives
       the reset tree directly, and that path was never repaired. The reset
       tree needs repair with ``test_mode`` high.
   * - electrical
     - slew 2.75 ns at antenna diodes on the reset nets, SRAM ``dout1``
       loads up to 61.8 fF against 27.6 fF
     - Antenna diodes were put on the long reset nets after repair, and
       some SRAM read registers sit far from their pins. Repair after antenna
       insertion, and place the read registers at the pins.
   * - parasitics
     - 91 clock trunk and branch nets without parasitics
     - The hand-built trunk nets were not extracted as routed. To be found
       in the trunk's wiring.
   * - clocks
     - clock-pin slew 178 ps against 150 ps at tt, 13 band capture flops
     - The 96 sample flops hang on one clock gate in the capture unit. A
       buffer after the gate, or a stronger gate, is the likely fix.
   * - rtl, structure, crossings, equiv, power, ir, gatesim
     - Yosys cannot read the final netlist: a cell and a net are both named
       ``clk_band_branch_0``
     - The tree script names each buffer and its output net alike. Give the
       nets their own names.
   * - drc
     - one ``npc.2`` marker
     - A tie cell abutting another cell. Give ``conb_1`` placement padding
       before each legalization after placement.
   * - bench, coverage, mutants
     - run ``reset_core`` fails
     - Finding L4 of the design review, listed as pending.

The kit's DRC deck found one marker, ``npc.2`` (n-well contact spacing) at
(960.56, 670.72), the spacing that ``signoff help closing`` ties to a tie cell
beside some cells. The ``record`` check failed because ``runs/signoff.csv``
has no row yet, and the throughput goal passed. Power and IR drop stopped on
the unreadable netlist. The own scan-shift, insertion-delay and utilization
scripts were not run on this database.
