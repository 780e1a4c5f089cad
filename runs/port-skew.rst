.. ==============================================================================
.. port-skew.rst    Runs R20, E10, G17 and P07: port skew and hold
.. ==============================================================================

================================================
Runs R20, E10, G17 and P07: Port Skew and Hold
================================================

1. Port-register skew of R19
============================

Run R19 failed its sign-off on the skew of clk_core at the port registers
(0.571 ns against 0.5 ns at ss). The 63 registers over the limit are the
ring's input registers, on the six leaves of ``clk_core_branch_65`` near the
south edge. Their branch buffer stands at the centre of the core, about
950 um away, as the tree stage builds every branch. The clock paths of two
ring registers were traced in R19's final database on sign-off's ss
parasitics, with arrivals as the tree's own report gives them (late, before
derating):

.. code-block:: text

   u_ring.in_skid_data[17]/CLK          2.404  clk_core_branch_65_leaf_0
   clk_core_branch_65_leaf_0/A          1.962  leaf_1_513565 (clkbuf_8, added by the routed repair)
   leaf_1_513565/A                      1.362  clk_core_branch_65
   clk_core_branch_65/A                 0.956  clk_core_tap_2, no pad left

   u_ring.out_skid_data[8]/CLK          3.348  clk_core_branch_66_leaf_2
   clk_core_branch_66/A                 2.073  behind five clock pads
   clk_core_branch_66_clock_pad_0/A     0.957  clk_core_tap_2

After the tree stage both branches ran through five pads. The first round
of the routed repair found all six legs of ``clk_core_branch_65`` over its
0.2 ns clock-pin slew and moved a pad to the middle of each leg in turn:

.. code-block:: text

   round 1: clk_core_branch_65_clock_pad_4 moved to the middle of the leg to clkbuf_split_31/A
   round 1: clk_core_branch_65_clock_pad_3 moved to the middle of the leg to clk_core_branch_65_leaf_2/A
   round 1: clk_core_branch_65_clock_pad_2 moved to the middle of the leg to clk_core_branch_65_leaf_1/A
   round 1: clk_core_branch_65_clock_pad_1 moved to the middle of the leg to clk_core_branch_65_leaf_3/A
   round 1: clk_core_branch_65_clock_pad_0 moved to the middle of the leg to clk_core_branch_65_leaf_4/A

Each move takes a pad out of the branch ahead of every leg and puts it into
one leg, so after five moves the branch had lost about 1.0 ns of delay and
each leg had one stage back at most. The sixth leg found no pad left and
took a new buffer. The derivative's P06 did the same to three pads of
``clk_core_branch_50``. The speed grade's G16 split no clock pin.

Commit 25b9eef splits the slow pins of one net together. One pad moves to
the middle between the branch buffer and the centre of those pins, and all
of them hang on its output, so every leg keeps the branch's stage count.

2. Hold at the ring outputs
===========================

The hold miss of R19 (−0.004 ns at ff, ``scan_in[5]`` to
``u_ring.ring_out_data[19]/SCD``) was never seen by the flow, whose hold
stage read +0.071 ns in every mode and left the path alone. The port budgets
count from the register nearest the mean clock arrival, which the SDC picks
as it is read (``at_mean_arrival``). The routed repair and its hold stage
read the SDC before the extracted parasitics, so they picked the register
on wires that they did not yet have. With the same database and the same
fast-corner parasitics read first, as sign-off reads them, the stage read
the miss:

.. code-block:: text

   shift_ff: worst hold and removal slack on the routed wires -0.003 ns
   [INFO RSZ-0046] Found 7 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.

Commit 25b9eef reads the parasitics first in the routed repair, its hold
stage and the ECO's stages, and checks each mode once more with the fast
corner alone, since with both corners loaded the register nearest the mean
at both need not be the one that sign-off picks at ff. The route stage and
the clock-tree stage's test-mode hold still read the SDC first (commit
c817b2e keeps them as R19 was routed), and the later stages repair what
they leave.

3. Pin access in the derivative's repair
========================================

P06's routed repair stopped in the router in every round at one pin that
no edit had touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_regs.set_count\[11\]/RESET_B does not have access point

P07 met it again in its first round. The database was kept at the stop, and
the cells within 5 um of ``u_regs.set_count[11]`` stood where they were
after routing. The pin's net (``net7739``) was not among the 128 nets that
the round routed again, and its met1 routes ran across the pin's own met1
bar at y = 604.69 um from both sides. The retry of commit 1fffe79 read the
pin's name from the log file, which the logger had not yet written, so it
named no pin and routed again the 657 nets beside the changed cells. The
router then finished, and the round took 2,609 s.

On the kept database, routing again only the 26 nets of the cells within
5 um of the named pin, with the router's own output read through
``utl::teeStringBegin``, let the router pass the point of the stop and go
on through seven of its iterations without DRT-1231; that trial was then
stopped, and it does not show that a full round ends clean. Commit b5ab5ea
makes that the first retry and keeps the nets beside the changed cells for
the third attempt. P07 was built before it and does not use it.

4. Runs
=======

R20, G17 and P07 took their routed repair again from the routed databases
of R19, G16 and P06, in one clone of commit fafa6a7 on 4 threads each, side
by side. Their routes are those of commit a3ff8a1, whose route stage HEAD
keeps (c817b2e). E10 is ``make eco`` on R20 in the same clone. Each sign-off
was one whole ``signoff run ... --record`` at commit f9f3415, which adds
only the empty pending list to fafa6a7.

R20's routed repair ended clean in four rounds (1,442 s). Its first round
split the six slow legs of ``clk_core_branch_65`` behind one pad:

.. code-block:: text

   round 1: clk_core_branch_65_clock_pad_4 moved to the middle of the legs to clkbuf_split_31/A,
            clk_core_branch_65_leaf_2/A, clk_core_branch_65_leaf_1/A, clk_core_branch_65_leaf_3/A,
            clk_core_branch_65_leaf_4/A, clk_core_branch_65_leaf_0/A
   round 1: clock pins split: 1

The hold passes then read each mode with both corners and with ff alone.
Only ``func`` with both corners went under the 0.02 ns threshold
(+0.017 ns), and 52 nets were routed again. The fast corner alone read
+0.063 ns in every mode. The sign-off passed:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 397 s
   PASS  clocks       24 of 24 items passed, 582 s
   PASS  drc          3 of 3 items passed, 1970 s
   SIGNOFF PASS bmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ring's input registers now arrive 0.313 ns after the mean at ss, the
latest of the port registers, and the worst hold path at ff is a ring input
(``ring_in_data[14]`` to ``u_ring.in_skid_data[14]/D``, +0.062 ns). Every own
check of the base passed after the sign-off: the scan shift through eight
chains, the insertion delay of every sink (clk_core 3.348 ns largest and
3.019 ns mean at ss, clk_band 2.675 and 2.373 ns), the utilization (45.02%
at the start, 46.91% final, 47.89% with taps), the floorplan check, both
four-state runs, the reset-path check, the self-test of nine cases and the
largest output slew (0.483 ns at ``coef_data[46]``).

.. list-table:: R19 and R20, sign-off figures
   :header-rows: 1

   * - Figure
     - R19
     - R20
   * - Port-register skew, clk_core at ss
     - 0.571 ns (fail)
     - 0.313 ns
   * - Setup, func at ss
     - +0.715 ns
     - +0.699 ns
   * - Hold at ff, every mode
     - −0.004 ns (fail)
     - +0.062 ns
   * - Hold at tt and ss
     - +0.036 and +0.137 ns
     - +0.120 and +0.291 ns
   * - Cells placed with diodes
     - 42,136
     - 42,130
   * - Power at tt, of which SRAMs (estimate)
     - 125.8 and 88.0 mW
     - 125.6 and 88.0 mW
   * - Static IR drop
     - 0.36%
     - 0.36%
   * - Clock-pin slew at tt
     - 96.5 ps
     - 96.5 ps

G17's repair ran the same three rounds as G16's, with no clock pin split,
and every hold pass read +0.026 ns. Its final DEF and netlist equal G16's
line for line (the GDS differs in its time stamps only), so G16's sign-off
and own checks stand for it and no sign-off of G17 was run.

E10 was made from R20 by ``make eco`` in 1,378 s of stage time, with four
cells changed in its repair rounds. Its sign-off passed, with the
``[frozen]`` table and equivalence with the base netlist:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 308 s
   PASS  slack        72 of 72 items passed, 526 s
   PASS  clocks       24 of 24 items passed, 843 s
   SIGNOFF PASS bmc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-off counted 248 ECO cells against the specification's 1,000 (the
stage's own count: 408 added, 242 of them diodes, 148 moved and 3 resized).
Setup is +0.699 ns in func at ss and hold +0.062 ns at ff, as in the base.
Every own check of the revision passed.

P07's routed repair ended clean in five rounds. Its first round took
2,609 s, most of it in the router after DRT-1231 (section 3). Its sign-off
failed in one item:

.. code-block:: text

   FAIL  clocks       23 of 24 items passed, 1219 s
           fail port_skew/func/ss_100C_1v60/clk_band: 0.77113 ns (at most 0.5), u_capture.sample_word0[5]/CLK at 3.038, mean 2.267; 2 of 99 port registers over
   SIGNOFF FAIL bmc_one_pipe (not signed off): 28 passed; failed: clocks

The own insertion check failed on the same registers (clk_band 3.190 ns
largest against the 3.0 ns cap at ss, in every mode), and every other own
check passed. The two registers hang on a leaf of the gated sample clock
whose buffer stands 430 um north of them. Both rounds found their clock
pins over 0.2 ns and put a new ``clkbuf_8`` ahead of them, so they passed
two more stages than their neighbours:

.. code-block:: text

   u_capture.sample_word0[5]/CLK   (231.4, 788.8)   net leaf_2_0_net10638
   leaf_2_010718/A                 ( 90.2, 897.6)   added in round 2
   leaf_1_010710/A                 ( 90.2, 1006.4)  added in round 1
   clkbuf_split_30/A               (166.5, 1221.3)  the tree's leaf buffer

Commit eac349e copies such a leaf buffer to the centre of its slow pins,
fed from the buffer's own input, so that they keep their stage count. Pads
ahead of a branch buffer still move, and drivers that are no buffer, such
as a clock gate, still take a new buffer. R20 and G17 split no leaf of that
kind, so the change leaves them as they are. Run P08 takes the derivative's
routed repair again from P06's routed database at that commit.

5. Runs P08 and P09: the derivative again
=========================================

P08 took the derivative's routed repair again from P06's routed database in
a clone of commit eac349e on 4 threads. Its first round copied the two leaf
buffers of ``u_capture``'s sample clock to the centres of their slow pins:

.. code-block:: text

   round 1: clkbuf_split_30 copied to leaf_1_0 at the centre of u_capture.sample_word0[0]/CLK, u_capture.sample_word0[5]/CLK
   round 1: clkbuf_3_3__f_u_capture.clk_sample copied to leaf_1_1 at the centre of u_capture.sample_word0[17]/CLK, ...

The router stopped at ``u_regs.set_count[11]/RESET_B`` again. The retry of
commit b5ab5ea routed the 26 nets around it again and the router finished,
but it restarted from some 20,000 violations and the round took 3,270 s, as
long as P07's round with 657 nets. The second round stopped at the same pin
once more, so the targeted retry does not last beyond its round. P08 was
stopped in that retry, and make removed its unfinished database.

Commit f07dbd8 lists the pin for the derivative, and every routed round of
that level routes the 26 nets around it again with its own edits, before the
router's first attempt. P09 took the routed repair again from P06's routed
database at that commit on 5 threads. Its first round routed 156 nets with
no stop, and the router went from 122 violations to none in a few
iterations. That round also copied ``clk_core_branch_34`` to the centre of
an SRAM gate's clock pad and its diodes, on the net of its tap. The tap's
net then ran long, the second round put a new buffer ahead of its branches,
and every later round copied that buffer again without curing the slew:

.. code-block:: text

   round 3: leaf_2_010713 copied to leaf_3_0 at the centre of leaf_1_2/A, repair_diode_0_5/DIODE, clk_core_branch_10_clock_pad_0/A, clk_core_branch_36/A, ...
   round 6: 11 slew and 0 capacitance violations at ss_100C_1v60
   repair: violations left after the last round, see build/bmc_one_pipe/logs/repair_6.log

P09 was stopped after its sixth round, with no sign-off. Commit 0c344b9
copies a buffer only where every slow pin of its net is a register clock
pin, so a branch buffer takes a new buffer again, as in P07. P10 takes the
routed repair again from P06's routed database at that commit on 5 threads.

6. Rebuild from a clean clone
=============================

Runs R21, E11 and G18 rebuilt the base, its ECO revision and the speed
grade from the RTL in a clean clone of commit c817b2e with an empty build
folder, each level by ``make LEVEL=... signoff-level`` with ``--record`` on
the thread counts of R19 and G16 (6 for the base, 4 for the speed grade),
side by side. Their final DEFs equal those of R20, E10 and G16 line for line,
so the routed databases of R19 and G16 and the routed repair of R20 are what
that commit builds. Stage time to GDS was 6,006 s for the base and 6,542 s
for the speed grade. R21 and G18 ended in SIGNOFF PASS, and every own check
of both passed in the same runs.

7. Run P10
==========

P10's routed repair ended clean in three rounds (1,978 s of stage time with
the hold passes), with no stop in the router. Its first round copied the two
leaf buffers of ``u_capture``'s sample clock and put a new buffer on the
branch of ``clk_core_branch_34``, as P07 had, and no later round split a
clock pin. Every hold pass read +0.059 ns. The sign-off passed:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 540 s
   PASS  clocks       24 of 24 items passed, 821 s
   PASS  drc          3 of 3 items passed, 1623 s
   SIGNOFF PASS bmc_one_pipe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The port registers now lie within 0.385 ns of the mean on clk_core and
0.255 ns on clk_band at ss, and the own insertion check read clk_band at
2.630 ns largest (cap 3.0 ns) and clk_core at 3.213 ns (cap 3.5 ns). That
check failed one item in every mode and corner, however:

.. code-block:: text

   FAIL  func    ss_100C_1v60  parasitics 2 clock-network drivers not fully annotated clkbuf_3_3__f_u_capture.clk_sample/X clkbuf_split_30/X

Each copy had taken every register of its net, so the two original leaf
buffers were left driving nothing. Every other own check of the derivative
passed. Commit a855575 moves such a buffer to the centre of its registers
instead of copying it, and run P11 takes the routed repair again at that
commit.

.. list-table:: The derivative's runs on the mended RTL, sign-off figures
   :header-rows: 1

   * - Figure
     - P07
     - P10
   * - Port-register skew at ss, clk_core and clk_band
     - 0.366 and 0.771 ns (fail)
     - 0.385 and 0.255 ns
   * - Insertion at ss, clk_band largest (own check)
     - 3.190 ns (fail)
     - 2.630 ns
   * - Setup, func at ss
     - +0.669 ns
     - +0.694 ns
   * - Hold at ff, every mode
     - +0.093 ns
     - +0.059 ns
   * - Cells placed with diodes
     - 31,103
     - 31,053
   * - Power at tt, of which SRAMs (estimate)
     - 97.6 and 72.2 mW
     - 97.5 and 72.2 mW

8. Run P11
==========

P11 took the routed repair again from P06's routed database at commit
a855575 on 6 threads. Its first round moved the two leaf buffers to the
centres of their registers, since every load of each was slow:

.. code-block:: text

   round 1: clkbuf_split_30 moved to the centre of u_capture.sample_word0[0]/CLK, u_capture.sample_word0[5]/CLK
   round 1: clkbuf_3_3__f_u_capture.clk_sample moved to the centre of u_capture.sample_word0[17]/CLK, ...

The repair ended clean in three rounds with no stop in the router, and every
hold pass read +0.093 ns (1,497 s of stage time). The sign-off passed:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 349 s
   PASS  clocks       24 of 24 items passed, 407 s
   PASS  drc          3 of 3 items passed, 1609 s
   SIGNOFF PASS bmc_one_pipe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check of the derivative passed after it, among them the insertion
check (clk_core 3.213 ns largest and 2.808 ns mean at ss, clk_band 2.493 and
2.350 ns, no clock driver without parasitics), the scan shift through eight
chains, the utilization (44.99% at the start, 46.76% final, 47.73% with
taps), both four-state runs, the reset-path check and the largest output
slew (0.116 ns at ``coef_data[13]``). Setup is +0.694 ns in func at ss and
hold +0.093 ns at ff, and the port registers lie within 0.385 ns of the
mean on clk_core and 0.174 ns on clk_band at ss. P11 has 31,050 cells placed
with diodes (307,917 um2 of cells), 0 router violations, and DRC and LVS
are clean. ``make views`` built its hand-off views.
