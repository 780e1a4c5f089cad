.. ==============================================================================
.. route-repair.rst    Runs R05 to R10, repair on the routed wires
.. ==============================================================================

===============================================
Runs R05 to R10: Repair on the Routed Wires
===============================================

1. Cause
========

Run R04 left pins up to 2.75 ns over the 0.75 ns slew limit at ss_100C_1v60. Antenna
diodes were added on long nets after the last electrical repair, and the
detailed router took some nets in the channels between the work SRAMs far
from their guides (1.7 mm of met1 and met2 where the guide took 450 µm of
met4). Three SRAM ``dout1`` pins drove up to 69 fF against the macro's
27.6 fF, because global placement pulls the read registers towards their
consumers. In the test modes the reset synchronizers are bypassed, and the
10 ns bound on the reset pins used up the port budget, so recovery failed by
8.4 ns.

2. Fixes
========

Run R05 (commit f21a705) added a repair stage on the extracted routed wires,
which routes only the nets that it touches again, and padded the tie cells
there. Run R06 (commit 3abac57 with the scripts of commit f3285cb) moved each
SRAM read register to its data pin before repair at placement, repeated the
routed repair in up to four rounds, each extracted again, and in the RTL gave
every test-mode domain its own reset pin (review finding L5), timed with
recovery and removal against the port budgets.

3. Results
==========

The whole ``signoff`` run was made on each final database. The table gives
the checks that changed.

.. list-table:: Before and after, whole sign-off runs
   :header-rows: 1

   * - Item
     - R04
     - R05
     - R06
   * - Pins over the slew limit at ss
     - up to 2.75 ns
     - 20, all antenna diodes
     - 29, up to 0.996 ns
   * - SRAM ``dout`` load
     - up to 61.8 fF
     - not recorded
     - no pin over 27.6 fF
   * - Test-mode recovery from the reset pins
     - −8.41 ns
     - not recorded
     - met
   * - Test-mode removal at ``u_band_reset``
     - met
     - not recorded
     - −0.479 ns at ss, −0.194 ns at ff
   * - DRC
     - one ``npc.2`` marker
     - clean
     - clean
   * - Clock-pin slew at tt (limit 150 ps)
     - 178 ps
     - met
     - 592 ps at ``g_pipe1.u_pipe1.bank0_enable0``
   * - Worst setup slack in ``func`` at ss
     - +0.682 ns
     - not recorded
     - +0.754 ns

In R06 the run passed lock, design, size, structure, equiv, crossings,
placement, grid, antenna, parasitics, corners, macros, constrained,
exceptions, sdc, routing, power (124.09 mW, an estimate, since the SRAM power
comes from the typical view), ir, rtl, lvs and goals. The bench, coverage,
mutants and gatesim checks read an unfinished bench edit and are not counted.
``record`` failed because no ``runs/signoff.csv`` had been written.

Repair on the routed wires stopped at 29 pins after its second round. The
pins sit on nets of 250 to 400 µm that run up the channel between
``u_work10`` and ``u_work11`` from a ``buf_12`` (net8337, 0.996 ns at
``g_pipe1.u_pipe1.bank0_enable0/D``, and ``u_acc`` ``din0`` pins at 0.76 to
0.85 ns). ``repair_design`` sizes drivers but leaves such far legs alone. A
trial of ``repair_design -max_wire_length 300`` on the extracted wires had not
ended after 20 minutes and was stopped. The removal miss comes from the test
modes, which no repair had seen.

4. Run R07
==========

Run R07 (commit 33e6589, scripts of commit 4a3ff48 with the first long-leg
rule) repaired hold and removal in each test mode after the clock tree, in a
process per mode so that no exception of another mode stays loaded. On
placement parasitics the shift mode showed the miss at the band reset
synchronizer, and ten delay cells cleared it.

.. code-block:: text

   u_band_reset.stage1/RESET_B (sky130_fd_sc_hd__sdfrtp_1)    3.27    3.09   -0.18 (VIOLATED)
   u_band_reset.stage2/RESET_B (sky130_fd_sc_hd__sdfrtp_1)    3.27    3.09   -0.18 (VIOLATED)
   shift: worst hold and removal slack after repair 0.100 ns

A first trial with a 0.2 ns margin put 1,113 delay cells on shift paths that
sat between 0.1 and 0.2 ns, so the functional margin of 0.1 ns was kept.
After routing, a second pass on the extracted wires at both corners found
0.042 ns in shift and routed 110 nets again. The repair on the routed wires
split each long leg with a buffer halfway between driver and late loads, and
fell from 117 slew and 2 capacitance violations to 3 and 1 in four rounds.

The whole ``signoff`` run passed 24 checks, slack in every mode and corner
among them (setup +0.837 ns in ``func`` at ss, hold +0.072 ns at ff), DRC,
LVS, IR drop (0.36%, 6.46 mV) and power (125.9 mW, an estimate, since 88.0 mW
of it is the SRAMs' typical view). Three items stayed open.

.. list-table:: Open items of run R07
   :header-rows: 1

   * - Check
     - What was seen
     - Cause
   * - electrical, slew
     - 3 pins over 0.75 ns at ss, worst ``u_acc`` ``din0[23]`` at 0.866 ns
     - The write-data pins of ``u_acc`` lie on its south edge, so the nets
       go round the macro, about 1 mm mostly on met1 and met2. The halfway
       buffer could not stand inside the macro and was legalized to its
       north edge, beside the previous one.
   * - electrical, capacitance
     - 30.66 fF against 27.56 fF at ``u_work00`` ``dout1[0]``
     - A repeater that repair put on the read-data net, with two diodes.
   * - clocks, slew
     - 470 ps against 150 ps at tt at ``u_work11.u_work11.g_read0.read0_issued/CLK``
     - One register on a leaf net of 1.5 mm, 902 µm of it met1, up the
       channel between ``u_work10`` and ``u_work11``, where the straight
       distance is about 500 µm.

The channel between ``u_work10`` and ``u_work11`` carries most of the
traffic between the centre and the north edge, and the global router put
most long nets on met1 and met2 (demand of 121,842 and 107,671 against
47,269 and 20,778 on met3 and met4). A trial of ``global_route
-resistance_aware`` on the same database gave the same routes for the nets
above. The next run places a buffer beside an SRAM pin in place of halfway,
buffers a read-data pin over its limit, and splits a register clock leaf
over 0.2 ns at ss.

5. Run R09
==========

Run R09 took the routed database of R07, which the later scripts leave
unchanged, through the repair of commit 5bfc47d. The first round buffered
the ``dout1[0]`` net of ``u_work00`` beside its pin, split ten long legs,
and split the leaf of ``read0_issued`` and the branch of
``g_pipe1.u_pipe1.u_gate.u_cell_4`` with a clock buffer each. Destroying the
antenna diodes of the SRAM data net had crashed the antenna repair of the
next detailed route (signal 11 in ``RepairAntennas::setDiodeLoc``), so the
diodes move to the buffer's net instead.

.. code-block:: text

   round 1: 117 slew and 2 capacitance violations at ss_100C_1v60
   round 2: 3 slew and 0 capacitance violations at ss_100C_1v60
   round 3: 0 slew and 0 capacitance violations at ss_100C_1v60
   round 3: clean
   func: worst hold and removal slack on the routed wires 0.042 ns

The whole ``signoff`` run with ``--record`` wrote ``runs/signoff.csv`` and
failed only on the pending rows that no longer matched a miss. With the rows
removed, a second whole run ended in SIGNOFF PASS with 30 checks passed.

.. code-block:: text

   figures: ... power_mw=125.81 period_ns=13.333 setup_slack_ns=0.83487 hold_slack_ns=0.041979 ...
   SIGNOFF PASS bmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Worst slack in ns from the sign-off run of R09 (setup / hold)
   :header-rows: 1

   * - Mode
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - func
     - +0.835 / +0.126
     - +3.546 / +0.057
     - +4.604 / +0.042
   * - shift
     - +7.532 / +0.126
     - +8.772 / +0.057
     - +9.224 / +0.042
   * - capture
     - +7.532 / +0.126
     - +8.772 / +0.057
     - +9.224 / +0.042

The own insertion check, on its own extraction of the final database, found
``clk_core`` over its 3.5 ns cap at ss in every mode (3.601 ns at
``g_pipe1.u_pipe1.top_result[1][9]/CLK``, mean 3.286 ns over 4,230 sinks);
``clk_band`` reached 2.699 ns against 3.0 ns. The latest path runs through
both pad cells of ``clk_core_branch_37``, which balanced that branch before
routing, and then through the clock buffer that the repair had added.

.. code-block:: text

   0.775   14.474 ^ clk_core_tap_4/X (sky130_fd_sc_hd__clkbuf_16)
   0.217   14.691 ^ clk_core_branch_37_clock_pad_0/X (sky130_fd_sc_hd__clkbuf_8)
   0.199   14.890 ^ clk_core_branch_37_clock_pad_1/X (sky130_fd_sc_hd__clkbuf_8)
   0.289   15.179 ^ clk_core_branch_37/X (sky130_fd_sc_hd__clkbuf_16)
   0.407   15.586 ^ leaf_1_113444/X (sky130_fd_sc_hd__clkbuf_8)
   0.388   15.974 ^ g_pipe1.u_pipe1.u_gate.u_cell_4/GCLK (sky130_fd_sc_hd__sdlclkp_4)

The picture ``runs/route.png`` was then the flow's ``final.png`` of R10,
reduced to 720 pixels wide and 64 colours with ImageMagick's ``convert``. It
has since been replaced by that of the release run R14.

6. Run R08, make signoff from a clean checkout
==============================================

A clean clone at commit cd40864 ran ``make signoff`` to the end in 5,728 s
on 8 threads, while other runs shared the machine. Its route and the route
of R07 took the same time (1,866 s) and gave the same repair log, so the
pinned thread count repeats the flow. The stage times were synthesis 31 s,
global placement 363 s, placement 121 s, clock trees 126 s, test-mode hold
40 s, routing 1,866 s, routed repair 1,089 s in four rounds with 142 s of
extraction, and mode hold 68 s.

The whole ``signoff`` run judged every check and ended in SIGNOFF FAIL with
26 passed. Slack, DRC, LVS, IR, power and gatesim passed. Electrical failed
on one pin (``g_pipe1.u_pipe1.u_gate.u_cell_4/CLK`` at 0.779 ns at ss), which
that commit's repair did not split, and electrical and clocks failed on
pending rows that no longer matched a miss. The own checks passed the scan
shift of all eight chains, starting (45.02%) and final (46.88% without taps)
utilization, the clock-slew rule and both four-state runs, and failed the
insertion cap at ss (3.694 ns on ``clk_core``). The lock check was not
applicable in the clone, which has no locked copy beside it.

7. Run R10
==========

Run R10 took the same routed database through the repair of commit 55f24d9.
Where a slow clock leg is led by a branch's pad cell, the repair now moves
that pad to the middle of the leg instead of adding a buffer, so the branch
keeps its latency.

.. code-block:: text

   round 1: clk_core_branch_37_clock_pad_1 moved to the middle of the leg to g_pipe1.u_pipe1.u_gate.u_cell_4/CLK
   round 3: 0 slew and 0 capacitance violations at ss_100C_1v60
   SIGNOFF PASS bmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole run with ``--record`` renewed ``runs/signoff.csv``, and a second
whole run compared its figures with it and ended in SIGNOFF PASS with 30
checks passed, ``record`` among them. Slack, power
and IR drop equal those of R09 within 2 ps and 0.01 mW. The largest
``clk_core`` insertion at ss fell from 3.601 ns to 3.565 ns, now at
``g_pipe1.u_pipe1.bank0_write0/CLK``, and stays over the 3.5 ns cap. The mean
over the 4,230 core sinks is 3.28 ns at ss on the routed wires, and the
clock-tree stage's own report already gave a mean of 3.21 ns and a largest
of 3.51 ns on placement parasitics, so the cap needs a shorter tree (the
trunk to the tap buffers alone takes 0.78 ns) rather than repair.

The own checks on R10 passed the self-test (all seven checks failed on their
bad inputs, 56 s), the scan shift of all eight chains, starting (45.02%) and
final (46.88% without taps) utilization, the clock-slew rule and both
four-state runs, and failed only the ``clk_core`` insertion cap at ss in each
mode.

.. list-table:: Core clock insertion at ss, own check
   :header-rows: 1

   * - Run
     - Largest
     - Mean
   * - R08
     - 3.694 ns
     - 3.289 ns
   * - R09
     - 3.601 ns
     - 3.286 ns
   * - R10
     - 3.565 ns
     - 3.282 ns
