.. ==============================================================================
.. metal.rst    Trials M00 and M01 of the metal-only fix
.. ==============================================================================

====================================================
Trials M00 and M01: Metal-Only Fix on a Routed Base
====================================================

The scripts of ``make metal`` were first run by hand on run S04's routed
database (``route.odb``, before the routed repair and fill), with S04's
synthesis and the patched RTL's own synthesis, to try each step before the
base's final database existed. No sign-off check was run on the result.

1. Patch
========

``flow/metal_patch.py`` found the six registers that the change request
touches and no other, and mapped their cones onto the spare cell types:

.. code-block:: text

   Changed registers                                     patterns differing
     u_regs.response_data[0]                                   47
     u_regs.response_data[1]                                   47
     u_updater.coef_data[39]                                  299
   New registers                                         clock      reset   value
     u_updater.region_held[0]                            clk_core   core    0
   Cone          26 cells of the patched netlist between 51 cut nets and 6 D inputs
   Gates         57, of 57 by 'single' (tried single 57, double 59, reduced 57)

The 57 gates are 25 ``nand2_2``, 12 ``inv_2``, 9 ``a21oi_2``, 7 ``o21ai_2``
and 4 ``nor2_2``. The two bits of the ``ID`` read take most of them, since
synthesis folds the constant into the read multiplexer. The connection step
gave the 57 gates and 3 flops spares in 11 clusters, 28 of them in the two
control clusters beside the register block and the updater, and listed 118
nets whose connections changed.

2. Routing
==========

The first trial of the routing step found no instance whose bus brackets
the database keeps escaped, and odb refused to connect the spares, which the
base keeps from optimization (``ODB-0370``). Both were fixed in the scripts.

With every other net held as special wiring, each round of the routing step
took about 4 minutes on 4 threads, most of it in pin access over the whole
block. Violations beside held nets released 7, 2, 3, 7 and 2 of them in
five rounds, and the sixth routed all 139 with no violation. Two nets
were then over the antenna ratio, a new flop's data net and a released reset
net of the spare flops, and each took a spare diode. The reset net, about
1 mm long, broke the ratio at another spare flop's reset pin after each of
two more passes, at a diode 33, 190 and then 204 µm from the pin; the
router's jumper repair in the scratch session found the violation but
inserted no jumper.

3. Sign-off checks on M00
=========================

``signoff run signoff/bmc_metal.toml --only frozen,equiv,structure`` ran on
M00 in a scratch copy of the project, with S04's routed database as the
start:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 71 s
   FAIL  equiv        5 of 6 items passed, 76 s
           fail registers: 2 of 4335 registers' next states differ from the synthesised netlist: u_regs.response_data[0], u_regs.response_data[1]
   FAIL  structure    5 of 6 items passed, 16 s
           fail drivers: 3 nets with drivers that can fight ...: spare_000_low, spare_001_low, spare_002_low

The ``frozen`` check passed with no cell added, removed, resized or moved,
and ``nets_rerouted`` was 142, exactly the nets that the routing step routed,
so every held net kept its wires. The new flags and bit 39 of the stream
were proved equal to the patched RTL's synthesis on spare flops. The
structure failure is the base's (``runs/spares.rst``, section 4).

The two bits of the ``ID`` read were wrong. The patch had cut their cones at
``_57180_/X`` and seven other outputs of multiplexers that give the next
state of rarely written registers (``epoch_length_register[1]``, the masks,
``power_floor`` and ``step``). With the write enable almost never set, each
agreed with its register's output on all 16,384 patterns, and the patch's
own re-simulation passed. With 262,144 patterns the cut points moved to the
registers' outputs. The patch now takes a register's output first among nets
of equal value and simulates 65,536 patterns by default; both 16,384 and
65,536 patterns then gave the same 44 cut points, and 57 gates.

4. Trial M01
============

M01 ran the same steps on the same database with the corrected patch, by a
script that follows ``make metal``: 57 gates and 3 flops, 118 nets
connected, five rounds of routing that released 23 held neighbours, and
three antenna passes. The sign-off checks then gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 36 s
   PASS  frozen       9 of 9 items passed, 54 s
   FAIL  structure    5 of 6 items passed, 14 s
           fail drivers: 3 nets with drivers that can fight ...: spare_000_low, spare_001_low, spare_002_low

The fix on spare cells is equivalent to the patched RTL's synthesis, with
the three flags on spare flops and both bits of the ``ID`` read, and no cell
was added, removed, resized or moved. ``nets_rerouted`` was 140 of the 141
nets routed, which sets the revision's bound at 160. The structure failure
is again the base's.

The released reset net of the spare flops, about 1 mm of met1 and met2,
still broke the antenna ratio at a spare flop's reset pin after the third
pass, and a new flop's output, on the scan chain, at a register's scan input;
each pass moved the violation to another pin of the net.

5. Left open
============

No timing or hold check was run on M00 or M01, and the antenna violations of
section 4 were left. A held net released for a spacing violation should not
be a long net of many pins, or its antenna repair should keep the old
route's layer order.
