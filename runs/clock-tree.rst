.. ==============================================================================
.. clock-tree.rst    Run R11, the shorter core clock tree
.. ==============================================================================

=======================================
Run R11: The Shorter Core Clock Tree
=======================================

1. Cause
========

In run R10 the core clock reached its registers at 3.282 ns on average and
3.565 ns at most at ss_100C_1v60, over the specification's 3.5 ns cap. The
tree stage had already given 3.212 and 3.514 ns on placement parasitics. The
trunk buffer drove 0.335 pF (1.2 mm of wire and nine taps) with a 0.513 ns
edge, so the trunk and the taps together took 1.19 ns to reach the branch
buffers. Below a gate the tree builder added a root and a leaf level, 0.56 to
0.80 ns, and below a branch of ungated registers three levels. Every branch
was padded up to the latest one, the snapshot buffers' read gates at 3.28 ns,
and four distant registers with a pad of their own stood 0.3 ns above the
rest.

2. Fixes
========

The tree stage was tried on placement parasitics before routing. An H-tree of
buffer levels over the gates (4.40 ns mean) and branch buffers moved along
their legs towards far gates (2.97 ns mean before balancing) were slower than
the tree of R10 (2.76 ns mean before balancing) and were dropped. The changes
kept are these:

- The trunk and taps are inverters (``clkinv_16`` and ``clkinv_8``) where a
  clock has taps, and the taps drive branches sorted by direction. The
  branches are reached at 1.0 ns in place of 1.19 ns.
- The branches of ungated registers and the gates of 30 registers or fewer
  drive leaf buffers of about 20 registers directly, in place of the tree
  builder's levels.
- A distant register's pad hangs on its leaf buffer's input net, beside the
  leaf buffer, and a buffer left with one register stands beside it.

The stage's own report at placement parasitics, after timing repair, is
compared below.

.. list-table:: Core clock at ss_100C_1v60 after the tree stage, placement parasitics
   :header-rows: 1

   * - Run
     - Least (ns)
     - Mean (ns)
     - Largest (ns)
     - Skew (ns)
   * - R10
     - 3.070
     - 3.212
     - 3.514
     - 0.444
   * - R11
     - 2.808
     - 2.922
     - 3.056
     - 0.247

3. Results on the routed wires
==============================

R11 was built from the clock-tree stage on with the scripts of commit
41d789d, in a working tree on the placed database of R10. Its first routed
repair stopped with signal 11 in the antenna repair, which placed a diode
beside ``u_acc din0[19]``, a met4 net over the side-area ratio (11,749
against 3,669). Such a pin now gets a buffer just off the macro's edge before
the antenna repair runs. The insertion delay below is the own check's, on
the final database extracted at each corner, and is the same in every mode.

.. list-table:: Insertion delay on the routed wires, own check
   :header-rows: 1

   * - Clock and corner
     - R10 mean (ns)
     - R10 largest (ns)
     - R11 mean (ns)
     - R11 largest (ns)
     - Cap (ns)
   * - ``clk_core`` ss
     - 3.282
     - 3.565
     - 2.849
     - 3.061
     - 3.5
   * - ``clk_core`` tt
     - 1.821
     - 2.003
     - 1.602
     - 1.740
     - 3.5
   * - ``clk_core`` ff
     - 1.200
     - 1.323
     - 1.076
     - 1.170
     - 3.5
   * - ``clk_band`` ss
     - 2.319
     - 2.699
     - 2.377
     - 2.700
     - 3.0

The clock network of R11 has 899 driving cells against 958 in R10 (608
``clkbuf_16``, 231 ``clkbuf_8``, one ``clkinv_16``, nine ``clkinv_8`` and 50
clock gates). Its power at tt_025C_1v80, the clock group of OpenSTA's
``report_power`` on the extracted wires, is 17.8 mW against 18.7 mW. The
design has 39,556 logic cells and 2,332 antenna diodes (R10: 39,644 and
2,084, counted the same way).

The whole ``signoff`` run on R11 passed 27 checks and failed two:

    fail slew/func/ss_100C_1v60: 1 pins over; worst u_work10.u_work10.g_1kbyte.u_macro/din0[11] 0.7507 ns (at most 0.75)
    fail excepted_endpoints: 80, recorded as 78 (within 0.02)

Setup slack was +0.892 ns and hold slack +0.029 ns. The routed repair now
holds slew to 0.73 ns, and the record takes the 80 excepted endpoints of the
new tree. The own insertion check also failed one item, since
``clkbuf_split_44`` was left without a load by a distant register's pad and
so had no parasitics. The tree stage now removes such a buffer. Every other
own check passed on R11: the scan shift through the eight chains, both
four-state runs, utilization (46.86% final without taps) and clock slew.
These three fixes were first built together in run R12 (see the record of that run).
