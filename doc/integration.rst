.. ==============================================================================
.. integration.rst    Chip integration datasheet of Gostyn-BMC
.. ==============================================================================

============================
Gostyn-BMC Integration Notes
============================

1 Description
=============

Gostyn-BMC is the background band-mismatch estimator of the four-band
digitizer. It takes the four 100 MHz complex bands on its west edge, estimates
a correction coefficient for each of the 96 overlap bin pairs and a delay for
each of the three overlap regions, and streams them to the band combiner. The
control ring and the test controller connect on the south edge. The block is
one flat sky130hd level with ten SRAM macros, and run R20 routed it with
39,677 cells and 2,453 antenna diodes on a die of 3,103.16 x 1,947.52 µm. The
core clock ``clk_core`` runs at 75 MHz and the band clock ``clk_band`` at
100 MHz, and the two are asynchronous.

Two revisions ship, and they differ only as the table below shows. The table
also lists the one-pipe derivative, which has half their throughput on a
smaller die (section 9), and the 90 MHz speed grade (section 10). Release
1.3 (runs R22, E12, G19 and P12) signed off all four under the release
bars, as release 1.2 (runs R17, E07, G14 and P04) had.

.. table:: Revisions

   ================  ==================  ====================================  ================================  ==========================================
   Revision          Coefficient stream  Band input and coefficient budgets    Sign-off, releases 1.0 to 1.2     Sign-off, release 1.3
   ================  ==================  ====================================  ================================  ==========================================
   ``bmc``           north edge, met2    base                                  SIGNOFF PASS, runs R14, R16, R17  SIGNOFF PASS, runs R20 and R22
   ``bmc_eco``       east edge, met3     longer (section 3)                    SIGNOFF PASS, runs E05, E06, E07  SIGNOFF PASS, runs E10 and E12
   ``bmc_one_pipe``  north edge, met2    base                                  SIGNOFF PASS, runs P03 and P04    SIGNOFF PASS, runs P11 and P12
   ``bmc_90``        north edge, met2    base, with an 11.111 ns core clock    SIGNOFF PASS, run G14             SIGNOFF PASS, runs G16 and G19
   ================  ==================  ====================================  ================================  ==========================================

Release 1.3 lays every level out again on RTL that mends two faults common
to all levels. Its release run (R22, E12, G19 and P12) rebuilt the four
levels from the RTL and ended in SIGNOFF PASS at each, and their final DEFs
and netlists equal those of runs R20, E10, G16 and P11. This document gives
the figures of runs R20, E10 and G16, and section 9 those of run P11,
unless a table or sentence names another run, and each figure holds for
the release run as well.

Commit eefaa34 lays every level out again so that the antenna ratios hold in
the GDS, with the SRAMs' contents counted (Gostyn-BMC Block Specification,
section 6.6). In its runs R23, E13, G20 and P13 each level has the
outline, macro places and pin positions of release 1.3, which the floorplan
stage takes from the same files, and more antenna diodes, so that cells,
routes and timing differ a little. The other figures of this document were
not measured again on these layouts. The table gives the main figures of
the four runs.

.. table:: Layouts of commit eefaa34

   ================  ===  ====================  ============================  ===================  =================
   Revision          Run  Cells and diodes      Setup at ss, hold at ff (ns)  Port-register skew   Sign-off
   ================  ===  ====================  ============================  ===================  =================
   ``bmc``           R23  39,685 and 3,232      +0.675, +0.061                0.311 ns             SIGNOFF PASS
   ``bmc_eco``       E13  39,848 and 3,474      +0.675, +0.061                0.310 ns             SIGNOFF PASS
   ``bmc_one_pipe``  P13  29,486 and 2,550      +0.647, +0.097                0.177 ns             SIGNOFF PASS
   ``bmc_90``        G20  40,066 and 3,317      +0.133, +0.081                0.216 ns             SIGNOFF PASS
   ================  ===  ====================  ============================  ===================  =================

The ECO revision is made by a script from the routed database of the base.
It moves the 50 pins of the coefficient stream (``coef_data[47:0]``,
``coef_valid`` and ``coef_epoch``) to the east edge and routes their nets
again. The logic, the clock tree, the macro placement, the outline and every
other pin keep their place and shape in the base, and the ECO may add or
move at most 1,000 cells.

The chip takes the revision whose stream edge faces the band combiner in its
floorplan. A combiner north of the block takes ``bmc``. A combiner east of the
block takes ``bmc_eco``, and its floorplan must then allow the longer band and
coefficient budgets of section 3.

2 Pins
======

Every pin lies on the die edge, centred on a routing track. In run R20 the
west pins are met3 shapes of 0.80 x 0.30 µm and the south and north pins met2
shapes of 0.14 x 0.49 µm, and the ECO places its east pins on met3 in the same
way. Each revision has a pin-order file, in which every line gives an edge, a
span as a fraction of the edge from its west or south end, and the ports in
order within it. A bus takes its bits in order from bit 0, and each clock sits
at the middle of its span. The file of the ECO lists only the ports that move.
Positions are in µm from the south-west corner of the die, along the edge (y
on the west and east edges, x on the south and north edges). The spans are
listed below.

.. table:: Pin spans by edge

   ===========  =====  =====  ============  ======================  ==========================
   Revision     Edge   Layer  Span          Span (µm)               Ports
   ===========  =====  =====  ============  ======================  ==========================
   both         west   met3   0.03 to 0.97  58.43 to 1,889.09       band ports, ``clk_band``
   both         south  met2   0.27 to 0.32  837.85 to 993.01        scan and test ports
   both         south  met2   0.34 to 0.66  1,055.07 to 2,048.09    ring ports, ``clk_core``
   ``bmc``      north  met2   0.55 to 0.97  1,706.74 to 3,010.07    coefficient stream
   ``bmc_eco``  east   met3   0.54 to 0.69  1,051.66 to 1,343.79    coefficient stream
   ===========  =====  =====  ============  ======================  ==========================

The port groups of the base revision are listed below in order along each
edge, as the routed database of run R20 holds them. The positions are those
of run R14.

.. table:: Port groups of ``bmc``, run R20

   =====  =====  ====================  ===  ======  ============  ======================
   Edge   Order  Port                  Dir  Width   Clock         Position (µm)
   =====  =====  ====================  ===  ======  ============  ======================
   west   1      ``band0_sample``      in   24      ``clk_band``  58.14 to 470.90
   west   2      ``band0_valid``       in   1       ``clk_band``  489.26
   west   3      ``band2_sample``      in   24      ``clk_band``  506.94 to 919.70
   west   4      ``band2_valid``       in   1       ``clk_band``  938.06
   west   5      ``band_mark``         in   1       ``clk_band``  955.74
   west   6      ``clk_band``          in   1                     974.10
   west   7      ``rst_band_n``        in   1       asynchronous  991.78
   west   8      ``band1_sample``      in   24      ``clk_band``  1,009.46 to 1,422.22
   west   9      ``band1_valid``       in   1       ``clk_band``  1,440.58
   west   10     ``band3_sample``      in   24      ``clk_band``  1,458.26 to 1,871.02
   west   11     ``band3_valid``       in   1       ``clk_band``  1,889.38
   south  1      ``scan_in``           in   8       both          842.03 to 902.29
   south  2      ``scan_out``          out  8       both          911.03 to 971.29
   south  3      ``test_mode``         in   1       static        980.03
   south  4      ``scan_en``           in   1       both          988.77
   south  5      ``ring_in_data``      in   32      ``clk_core``  1,055.01 to 1,507.65
   south  6      ``ring_in_valid``     in   1       ``clk_core``  1,522.37
   south  7      ``ring_in_ready``     out  1       ``clk_core``  1,537.09
   south  8      ``clk_core``          in   1                     1,551.35
   south  9      ``rst_core_n``        in   1       asynchronous  1,565.61
   south  10     ``ring_out_data``     out  32      ``clk_core``  1,579.87 to 2,019.63
   south  11     ``ring_out_valid``    out  1       ``clk_core``  2,033.89
   south  12     ``ring_out_ready``    in   1       ``clk_core``  2,048.15
   north  1      ``coef_data``         out  48      ``clk_core``  1,719.71 to 2,944.69
   north  2      ``coef_valid``        out  1       ``clk_core``  2,970.91
   north  3      ``coef_epoch``        out  1       ``clk_core``  2,997.13
   =====  =====  ====================  ===  ======  ============  ======================

The east edge of the base has no signal pins. Bit n of ``scan_in`` and
``scan_out`` belongs to scan chain n (section 6).

In the ECO revision only the coefficient stream moves, and the north edge is
left without signal pins. The rule that places the pins puts the stream on
the met3 tracks below, 5.44 or 6.12 µm apart, as the routed database of
run E10 holds them. The positions are those of run E05.

.. table:: Port groups of ``bmc_eco`` that differ from ``bmc``, run E10

   =====  =====  ====================  ===  ======  ============  ======================
   Edge   Order  Port                  Dir  Width   Clock         Position (µm)
   =====  =====  ====================  ===  ======  ============  ======================
   east   1      ``coef_data``         out  48      ``clk_core``  1,054.34 to 1,329.06
   east   2      ``coef_valid``        out  1       ``clk_core``  1,335.18
   east   3      ``coef_epoch``        out  1       ``clk_core``  1,340.62
   =====  =====  ====================  ===  ======  ============  ======================

3 Port Budgets
==============

A budget is the external delay that the constraints allow a port, counted
from the mean clock arrival at the port registers of the block (section
4.3). Every minimum delay is 0. In every mode and revision the inputs are
driven by ``sky130_fd_sc_hd__buf_2``, the clock inputs by
``sky130_fd_sc_hd__clkbuf_4``, and every output drives 20 fF. The maximum
delays are given below, in ns, with the clock that each port is timed
against.

.. table:: Maximum external delay by mode and revision (ns)

   ============  ===  =========  ===========  ===========  ==========================================
   Clock         Dir  ``func``   ``func``     ``shift``,   Ports
                      ``bmc``    ``bmc_eco``  ``capture``
   ============  ===  =========  ===========  ===========  ==========================================
   ``clk_band``  in   4.0        5.0          10.0         ``band*_sample``, ``band*_valid``,
                                                           ``band_mark``
   ``clk_core``  in   6.0        6.0          10.0         ``ring_in_data``, ``ring_in_valid``,
                                                           ``ring_out_ready``
   ``clk_core``  out  6.0        6.0          10.0         ``ring_out_data``, ``ring_out_valid``,
                                                           ``ring_in_ready``
   ``clk_core``  out  5.3        7.3          10.0         ``coef_data``, ``coef_valid``,
                                                           ``coef_epoch``
   ``clk_core``  in   3.333      3.333        10.0         ``rst_core_n``, ``test_mode``,
                                                           ``scan_en``, ``scan_in[7:1]``
   ``clk_core``  out  3.333      3.333        10.0         ``scan_out[7:1]``
   ``clk_band``  in   2.5        2.5          10.0         ``rst_band_n``, ``scan_in[0]``
   ``clk_band``  out  2.5        2.5          10.0         ``scan_out[0]``
   ============  ===  =========  ===========  ===========  ==========================================

The test and reset ports have a quarter of the period of their clock in
every mode. In the test modes ``scan_en`` is also timed against ``clk_band``
with the same budget, because it reaches chain 0. In ``func`` each reset pin is
bounded by a 10 ns maximum delay to its synchronizer and has no hold check.
In the test modes the resets are timed against the budget of the table
instead (section 5). The test-mode constraints of the two revisions are the
same.

4 Clocks
========

4.1 Clock definitions
---------------------

The two clocks are defined as follows. Each enters at the middle of its
span, at the position given in section 2.

.. table:: Clocks

   ============  =====  ===========  ===========  ===============================  ===========  =========
   Clock         Entry  ``func``     Test modes   Setup uncertainty                Hold         Insertion
                        period       period                                        uncertainty  cap
   ============  =====  ===========  ===========  ===============================  ===========  =========
   ``clk_core``  south  13.333 ns    40 ns        0.40 ns, 1.20 ns in test modes   0.05 ns      3.5 ns
   ``clk_band``  west   10.0 ns      40 ns        0.30 ns, 1.20 ns in test modes   0.05 ns      3.0 ns
   ============  =====  ===========  ===========  ===============================  ===========  =========

The clocks are asynchronous in every mode, and every crossing between them
ends in a two-flop synchronizer whose first stage is bounded at 10 ns with no
hold check. Timing is signed off at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 with an on-chip variation of 5% on cells and nets and a larger
one on the SRAMs (section 8). The insertion caps apply at every corner,
because the combiner and the control ring close their boundary paths against
them (Gostyn-BMC Interface Specification, section 9).

4.2 Insertion delay
-------------------

The figures in this section were measured in run R20, the base's layout of
release 1.3. The project's own insertion check measured the late arrival of
the rising edge at every register and SRAM clock pin on its own extraction
of the R20 database, in ``func``. The test modes gave the same figures.

.. table:: Insertion delay at the clock sinks, own check, run R20

   ============  ==============  ========  ========  =====
   Clock         Corner          Largest   Mean      Sinks
   ============  ==============  ========  ========  =====
   ``clk_core``  ss_100C_1v60    3.348 ns  3.019 ns  4,228
   ``clk_core``  tt_025C_1v80    1.882 ns  1.687 ns  4,228
   ``clk_core``  ff_n40C_1v95    1.259 ns  1.129 ns  4,228
   ``clk_band``  ss_100C_1v60    2.675 ns  2.373 ns  122
   ``clk_band``  tt_025C_1v80    1.463 ns  1.308 ns  122
   ``clk_band``  ff_n40C_1v95    0.979 ns  0.872 ns  122
   ============  ==============  ========  ========  =====

The largest ``clk_core`` arrival at ss is at
``u_ring.in_skid_data[11]/CLK``, 0.152 ns under its cap. The SRAM clock pins are sinks of
both trees, and their load comes from the typical view of the SRAMs. The
largest ``clk_band`` arrival is at such a pin (port 0 of ``u_snap1``), so the
``clk_band`` figures are estimates.

4.3 Port registers
------------------

The sign-off run of R20 measured the mean clock arrival and the skew over the
registers that face the ports, in ``func``. The mean arrival is the reference
of every budget in section 3.

.. table:: Clock arrival at the port registers in ``func``, run R20

   ============  ==============  =========  ============  ========
   Clock         Corner          Registers  Mean arrival  Skew
   ============  ==============  =========  ============  ========
   ``clk_core``  ss_100C_1v60    202        2.878 ns      0.313 ns
   ``clk_core``  tt_025C_1v80    202        1.609 ns      0.187 ns
   ``clk_core``  ff_n40C_1v95    202        1.078 ns      0.123 ns
   ``clk_band``  ss_100C_1v60    98         2.253 ns      0.192 ns
   ``clk_band``  tt_025C_1v80    98         1.242 ns      0.107 ns
   ``clk_band``  ff_n40C_1v95    98         0.828 ns      0.079 ns
   ============  ==============  =========  ============  ========

The skew limit is 0.5 ns in ``func`` and 1.2 ns in the test modes. With the
scan ports counted (513 core and 118 band registers), the same run measured a
skew of 0.313 ns on ``clk_core`` and 0.192 ns on ``clk_band`` at ss in
``shift`` and ``capture``. The ECO revision keeps the base's tree. In run
E10 its own insertion check found the figures of section 4.2 within 1 ps,
and its sign-off run measured the same mean arrivals and 0.313 ns of skew on
``clk_core`` at ss.

5 Resets
========

Each domain has an active-low reset pin. In its own domain a reset is asserted
asynchronously and released through a two-flop synchronizer, nominally on
the second edge of that synchronizer's clock. The core sees both edges of
``rst_band_n`` through a synchronizer of its own. The minimum lengths and
effects below are those of the Gostyn-BMC Interface Specification, section 7,
and each count of clock edges below is nominal: it can be one more when the
reset edge falls inside the setup and hold window of the first clock edge
after it, as that section states.

.. table:: Resets

   ==============  ==========  ===================================================
   Reset           Minimum     Effect
   ==============  ==========  ===================================================
   ``rst_band_n``  30 ns       The band side stops at once, frees both snapshot
                               halves and loses the frame being captured. The
                               core sees the assertion at the second
                               ``clk_core`` edge after it, through its own
                               synchronizer, and then drops both
                               acknowledges and abandons the set in progress.
                               An epoch whose ``coef_epoch`` cycle starts at
                               or before that edge completes with its
                               ``coef_epoch`` and stream, and a later one is
                               abandoned with neither. A stream already
                               running completes, and the ring and the
                               registers are not affected.
   ``rst_core_n``  40 ns       Every core register returns to its reset value
                               at once. ``coef_valid``, ``coef_epoch``,
                               ``ring_in_ready`` and ``ring_out_valid`` fall, so
                               a stream or ring packet in progress is cut. After
                               the release the core clears the 512 accumulator
                               words and sets every coefficient to 1 + j0 in
                               512 cycles, with ``ring_in_ready`` low. Ready
                               frames of the band side are kept.
   ==============  ==========  ===================================================

The minimum lengths are three cycles of each clock. Both resets may be
asserted together, and the core then initializes while the band side captures
its first frames. The SRAM contents survive every reset, and only the
accumulator and the coefficient table are written by the initialization.

The three synchronizers are listed below.

.. table:: Reset synchronizers

   =====================  ==============  ============  ==============================
   Instance               From            Clock         Resets
   =====================  ==============  ============  ==============================
   ``u_band_reset``       ``rst_band_n``  ``clk_band``  the band side
   ``u_core_reset``       ``rst_core_n``  ``clk_core``  every core register
   ``u_band_reset_core``  ``rst_band_n``  ``clk_core``  the sequencer
   =====================  ==============  ============  ==============================

``u_band_reset_core`` takes ``rst_band_n`` as data at both edges and is
cleared by the core reset alone, so every path from it is a timed
``clk_core`` path.

In the test modes the reset synchronizers are bypassed and each reset pin
clears only the flops of its own clock, so the shift and capture constraints
time it as an input of that clock, with recovery and removal checked against
its 10 ns budget. The sequencer then follows ``rst_core_n``, and
``u_band_reset_core`` takes ``rst_core_n`` as data in place of ``rst_band_n``,
so no reset path crosses between the test clocks.

The sign-off runs of R20 and E10 found the worst recovery and removal slack
below, the same in ``shift`` and ``capture``.

.. table:: Test-mode recovery and removal, runs R20 and E10

   ========  ============  ===========  ===========  ==================================================
   Check     Corner        ``bmc``      ``bmc_eco``  Worst path
   ========  ============  ===========  ===========  ==================================================
   recovery  ss_100C_1v60  +21.763 ns   +21.766 ns   ``rst_core_n`` to ``u_updater.coef_data[20]``
   removal   ff_n40C_1v95  +0.086 ns    +0.086 ns    ``rst_core_n`` to ``u_core_reset.stage2``
   ========  ============  ===========  ===========  ==================================================

6 Scan and Test Modes
=====================

Every flip-flop is a mux-D scan flop and every clock gate a
``sky130_fd_sc_hd__sdlclkp`` cell. ``test_mode`` bypasses the reset
synchronizers (section 5). ``scan_en`` selects the scan input of every flop
and opens every clock gate. Both are low in functional operation. The block
is signed off in the three modes below.

.. table:: Modes

   ===========  =============  ===========  =========================================
   Mode         ``test_mode``  ``scan_en``  Clocks
   ===========  =============  ===========  =========================================
   ``func``     0              0            ``clk_core`` 75 MHz, ``clk_band`` 100 MHz
   ``shift``    1              1            both 25 MHz
   ``capture``  1              0            both 25 MHz
   ===========  =============  ===========  =========================================

The flow stitches eight chains after placement, ordered by location from the
scan input pin, and buffers each chain at both of its pins. Chain 0 holds the
band flops and shifts on ``clk_band``. Chains 1 to 7 hold the core flops in
seven strips from west to east and shift on ``clk_core``. No chain mixes the
clocks, and no chain ends on the first stage of a synchronizer. The lengths
below are those of run R20, in which the own scan check shifted every chain
in simulation of the final netlist and found all 4,330 flops on the chains.

.. table:: Scan chains, run R20

   =====  ============  ===============  ================  =====
   Chain  Clock         Input            Output            Flops
   =====  ============  ===============  ================  =====
   0      ``clk_band``  ``scan_in[0]``   ``scan_out[0]``   118
   1      ``clk_core``  ``scan_in[1]``   ``scan_out[1]``   603
   2      ``clk_core``  ``scan_in[2]``   ``scan_out[2]``   603
   3      ``clk_core``  ``scan_in[3]``   ``scan_out[3]``   601
   4      ``clk_core``  ``scan_in[4]``   ``scan_out[4]``   601
   5      ``clk_core``  ``scan_in[5]``   ``scan_out[5]``   601
   6      ``clk_core``  ``scan_in[6]``   ``scan_out[6]``   601
   7      ``clk_core``  ``scan_in[7]``   ``scan_out[7]``   602
   =====  ============  ===============  ================  =====

The ECO revision keeps the chains of the base, and a flop that the ECO moves
stays on its chain.

7 Supplies
==========

The block has two supply nets, ``VPWR`` and ``VGND``, to which the SRAMs'
``vccd1`` and ``vssd1`` are joined. Their pins are met5 straps 1.6 µm wide that
run east to west across the whole die at a pitch of 27.2 µm, with a 1.6 µm
square at each die edge. The straps alternate, and the table gives the
centres of the first and last of each net in run R20, which are those of
run R10.

.. table:: met5 supply straps, run R20

   ========  =======  ============  ============
   Net       Straps   First y (µm)  Last y (µm)
   ========  =======  ============  ============
   ``VPWR``  70       38.08         1,914.88
   ``VGND``  71       24.48         1,928.48
   ========  =======  ============  ============

Below met5 the grid has met4 straps 1.6 µm wide at a pitch of 27.14 µm and
met1 rails, and the met4 ring of each SRAM is joined by the met5 straps that
cross it. One more ``VPWR`` met5 pin, 137.3 µm long at y = 18.70 µm between
x = 280.72 and 418.02 µm, lies south of ``u_snap0`` inside the die and has no
feed point.

The chip must feed every strap at both ends. The sign-off takes ideal
supplies at x = 0.80 and 3,102.36 µm on each strap, 140 points on ``VPWR``
and 142 on ``VGND``. Static IR drop may reach 3% of the 1.8 V supply (54 mV)
on each rail, with 5 mW counted for each macro (Gostyn-BMC Block
Specification, section 6.2). The drops below were measured with the activity
of the ``workload`` bench run at tt_025C_1v80. The SRAM power comes from the
typical view, so they are estimates.

.. table:: Static IR drop, run R20 (estimates)

   ========  ===============  ==============================
   Rail      Largest drop     Where
   ========  ===============  ==============================
   ``VPWR``  0.36% (6.45 mV)  ``u_work00``, (1,248.67, 326.45)
   ``VGND``  0.36% (6.40 mV)  ``u_work10``, (1,248.67, 1,616.75)
   ========  ===============  ==============================

The same run gave 125.6 mW for the block, of which 88.0 mW is the SRAMs'
typical view, so that figure is an estimate too.

8 SRAM Views
============

The block holds five ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (the four
snapshot buffers ``u_snap0`` to ``u_snap3`` and the accumulator ``u_acc``) and
five ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros (the work banks
``u_work00``, ``u_work01``, ``u_work10``, ``u_work11`` and the coefficient
table ``u_coef``). Their timing and power views exist at TT_1p8V_25C only,
and every corner uses that view. Every figure that rests on it is an
estimate. Among them are every path into or out of an SRAM, the power and IR
drop of section 7, and the largest ``clk_band`` insertion of section 4.2. The
worst hold slack at an SRAM pin in run R20, +0.084 ns at ff_n40C_1v95,
ends at ``u_snap2`` pin ``din0[20]`` from ``u_capture.sample_word2[20]`` and
is an estimate as well.

The constraints and the sign-off limits give the SRAMs these margins in
place of a corner view:

* an on-chip variation of 10% on SRAM delays (early 0.90, late 1.10), twice
  the 5% of the cells and nets,
* a slew limit of 0.75 ns on the ``addr0``, ``addr1`` and ``wmask0`` pins in
  place of the view's 0.04 ns, which no kit cell meets at the slow corner,
* a fixed power for each macro in the IR-drop analysis (section 7).

9 One-Pipe Derivative
=====================

9.1 Description
---------------

The derivative ``bmc_one_pipe`` is the frozen RTL built with ``PIPES`` = 1.
It has one butterfly pipe and eight SRAM macros, the five 2 KB macros of the
base and three 1 KB ones (the work banks ``u_work00`` and ``u_work01`` and
the coefficient table ``u_coef``). Its ports, register map, clocks, modes,
resets, port budgets and insertion caps are those of ``bmc``, and it is timed
with the base's constraints. Its floorplan is derived in the Gostyn-BMC Block
Specification, section 6.5.

With one pipe a set of four frames takes nearly twice as many core cycles,
so an epoch of a given number of sets takes nearly twice as long. The die is
17% smaller. The two levels compare as follows.

.. table:: Throughput and area of the two levels

   ====================  ================  =========================
   Figure                ``bmc``, R20      ``bmc_one_pipe``, P11
   ====================  ================  =========================
   Core cycles per set   2,084             3,911
   Limit per set         2,200             4,400
   Die area              6.043 mm²         5.021 mm²
   SRAM macros           10                8
   Routed cells          39,677            29,482
   ====================  ================  =========================

A chip that can accept half the throughput takes ``bmc_one_pipe`` and saves
about 1 mm². A chip that needs the full rate takes ``bmc``, or ``bmc_eco``
when the combiner lies east of the block (section 1). The derivative has no
port-retargeting revision, so its coefficient stream leaves on the north
edge only.

Run P11 is the derivative's layout of release 1.3. It took the routed
repair again on the routes of run P06, and its sign-off ended in SIGNOFF
PASS with 29 checks passed and five not applicable. Every own check passed
after it. Run P12 of the release run rebuilt it from the RTL with a final
DEF and netlist equal to P11's, and passed its sign-off under the release
bars.

9.2 Outline and pins
--------------------

The sign-off holds the die area between 5,021,000 and 5,022,000 µm², which
keeps the outline of the first floorplan. The outline is given below with the
figures of the routed block.

.. table:: Outline of ``bmc_one_pipe``, run P11

   =====================  =============================================================
   Item                   Value
   =====================  =============================================================
   Die                    2,827.16 x 1,776.16 µm (5.021 mm²)
   Core                   2,806.92 x 1,754.40 µm, inset 10.12 µm in x and 10.88 µm in y
   Starting utilization   44.99%
   Final utilization      46.76%, 47.73% with taps
   Routed cells           29,482 and 1,568 antenna diodes
   Signal wire            1.70 m on met1 to met4
   =====================  =============================================================

The derivative takes the pin-order file of the base, ``flow/bmc.pins``, so
each port keeps its edge, its order and its span as a fraction of the edge
(section 2). The positions scale with the smaller die. The west pins are on
met3 and the south and north pins on met2, and the east edge has no signal
pins. Direction, width and clock of each port are those of ``bmc``. The port
groups are listed below as the routed database of run P11 holds them. No pin
has moved since run P03.

.. table:: Port groups of ``bmc_one_pipe``, run P11

   =====  =====  ====================  ====  ======================
   Edge   Order  Port                  Bits  Position (µm)
   =====  =====  ====================  ====  ======================
   west   1      ``band0_sample``      24    53.38 to 430.10
   west   2      ``band0_valid``       1     446.42
   west   3      ``band2_sample``      24    462.74 to 838.78
   west   4      ``band2_valid``       1     855.10
   west   5      ``band_mark``         1     871.42
   west   6      ``clk_band``          1     888.42
   west   7      ``rst_band_n``        1     904.74
   west   8      ``band1_sample``      24    921.06 to 1,297.10
   west   9      ``band1_valid``       1     1,313.42
   west   10     ``band3_sample``      24    1,329.74 to 1,706.46
   west   11     ``band3_valid``       1     1,722.78
   south  1      ``scan_in``           8     767.05 to 822.25
   south  2      ``scan_out``          8     830.07 to 885.27
   south  3      ``test_mode``         1     893.09
   south  4      ``scan_en``           1     900.91
   south  5      ``ring_in_data``      32    961.17 to 1,373.79
   south  6      ``ring_in_valid``     1     1,387.13
   south  7      ``ring_in_ready``     1     1,400.47
   south  8      ``clk_core``          1     1,413.35
   south  9      ``rst_core_n``        1     1,426.69
   south  10     ``ring_out_data``     32    1,439.57 to 1,840.23
   south  11     ``ring_out_valid``    1     1,853.11
   south  12     ``ring_out_ready``    1     1,865.99
   north  1      ``coef_data``         48    1,566.99 to 2,682.95
   north  2      ``coef_valid``        1     2,706.87
   north  3      ``coef_epoch``        1     2,730.33
   =====  =====  ====================  ====  ======================

9.3 Clocks
----------

The clocks are defined as in section 4.1. The project's own insertion check
measured the late arrival of the rising edge at each register and SRAM clock
pin, on its own extraction of the routed database. The three modes gave the
same figures.

.. table:: Insertion delay of ``bmc_one_pipe`` at the clock sinks, own check, run P11

   ============  ==============  ========  ========  ======  =====  =================================
   Clock         Corner          Largest   Mean      Cap     Sinks  Largest at
   ============  ==============  ========  ========  ======  =====  =================================
   ``clk_core``  ss_100C_1v60    3.213 ns  2.808 ns  3.5 ns  3,227  ``u_snap1.read_data1[23]/CLK``
   ``clk_core``  tt_025C_1v80    1.810 ns  1.570 ns  3.5 ns  3,227  ``u_snap1.read_data1[23]/CLK``
   ``clk_core``  ff_n40C_1v95    1.185 ns  1.050 ns  3.5 ns  3,227  ``u_snap1.read_data1[23]/CLK``
   ``clk_band``  ss_100C_1v60    2.493 ns  2.350 ns  3.0 ns  122    ``u_capture.sample_word0[0]/CLK``
   ``clk_band``  tt_025C_1v80    1.399 ns  1.310 ns  3.0 ns  122    ``u_capture.sample_word0[0]/CLK``
   ``clk_band``  ff_n40C_1v95    0.923 ns  0.870 ns  3.0 ns  122    ``u_capture.sample_word0[0]/CLK``
   ============  ==============  ========  ========  ======  =====  =================================

The largest arrival of each tree is at a register. The sinks include the 16
SRAM clock pins, whose load and arrival come from the typical view of the
SRAMs, so the means rest in part on estimates.

The sign-off measured the mean clock arrival and the skew over the port
registers as in section 4.3, in ``func`` and in the test modes, where the
scan ports add registers. The modes gave the same means and skew. The mean
arrival is the reference of the budgets in section 3.

.. table:: Clock arrival at the port registers of ``bmc_one_pipe``, run P11

   ============  ==============  ==============  ============  ========
   Clock         Corner          Registers       Mean arrival  Skew
                                 (func, test)
   ============  ==============  ==============  ============  ========
   ``clk_core``  ss_100C_1v60    202, 507        2.676 ns      0.385 ns
   ``clk_core``  tt_025C_1v80    202, 507        1.496 ns      0.228 ns
   ``clk_core``  ff_n40C_1v95    202, 507        1.001 ns      0.128 ns
   ``clk_band``  ss_100C_1v60    99, 118         2.238 ns      0.174 ns
   ``clk_band``  tt_025C_1v80    99, 118         1.247 ns      0.107 ns
   ``clk_band``  ff_n40C_1v95    99, 118         0.829 ns      0.070 ns
   ============  ==============  ==============  ============  ========

The skew of ``clk_core`` is set by ``u_snap1.read_data1[23]``, the latest
port register, and that of ``clk_band`` by ``u_capture.sample_word3[8]``, the
earliest. The largest register clock-pin slew of run P11 at tt was 85.3 ps
(``u_updater.delay_real[16]/CLK``), against a limit of 150 ps.

9.4 Scan chains
---------------

The scan stage stitches eight chains as in the base (section 6). Chain 0
holds the band flops and shifts on ``clk_band``, chains 1 to 7 hold the core
flops and shift on ``clk_core``, and bit n of ``scan_in`` and ``scan_out``
belongs to chain n. The own scan check shifted each chain in simulation of
the final netlist and passed. The chains hold 3,333 flops, which are all the
flops of the netlist.

.. table:: Scan chains of ``bmc_one_pipe``, run P11

   ======  ============  ========
   Chain   Clock         Flops
   ======  ============  ========
   0       ``clk_band``  118
   1       ``clk_core``  462
   2, 3    ``clk_core``  459 each
   4       ``clk_core``  458
   5 to 7  ``clk_core``  459 each
   all                   3,333
   ======  ============  ========

9.5 Supplies
------------

The power grid is built by the base's script, so its met5 straps run east to
west across the whole die and alternate between the nets with the width and
pitch of section 7. The derivative's straps are listed below.

.. table:: met5 supply straps of ``bmc_one_pipe``, run P11

   ========  ======  ============  ============
   Net       Straps  First y (µm)  Last y (µm)
   ========  ======  ============  ============
   ``VPWR``  64      38.08         1,751.68
   ``VGND``  65      24.48         1,765.28
   ========  ======  ============  ============

The chip must feed every strap at both ends. The sign-off takes ideal
supplies at the pin squares of both ends (x = 0.80 and 2,826.36 µm), 128
points on ``VPWR`` and 130 on ``VGND``. The static IR drop limit and the
5 mW counted for each macro are those of section 7. Power and IR drop were
computed with the activity of the ``workload`` bench run
(``+set_cycles=4800``) at tt_025C_1v80. The SRAM power comes from the
typical view, so the figures below are estimates.

.. table:: Power and static IR drop of ``bmc_one_pipe``, run P11 (estimates)

   ======================  ====================================================
   Figure                  Value
   ======================  ====================================================
   Power of the block      97.5 mW
   Power of the SRAMs      72.2 mW, typical view
   Largest ``VPWR`` drop   0.35% (6.33 mV) at ``u_snap2``, (1,244.99, 1,006.93)
   Largest ``VGND`` drop   0.33% (5.94 mV) at ``u_snap2``, (1,244.99, 1,006.93)
   ======================  ====================================================

9.6 Timing
----------

The derivative is timed in the three modes of section 6 at the corners of
section 4.1. The worst slack of each check is given below, with the path at
the corner of the smallest. The shift and capture modes gave the same
figures. No path in the table touches an SRAM. The hold slack at ss and tt
ends at an SRAM data pin (``u_snap1`` pin ``din0[14]`` from
``u_capture.sample_word1[14]``), so those two figures are estimates
(section 8).

.. table:: Worst slack of ``bmc_one_pipe``, run P11

   ========  ==========  ==========  ==========  ==========  ======================================================================
   Check     Mode        ss          tt          ff          Worst path
   ========  ==========  ==========  ==========  ==========  ======================================================================
   setup     ``func``    +0.694 ns   +4.025 ns   +4.744 ns   ``u_updater.u_cordic.iteration[1]`` to ``u_updater.u_cordic.x[18]``
   hold      ``func``    +0.380 ns   +0.189 ns   +0.093 ns   ``u_pipe0.token_bottom[2][2]`` to ``u_pipe0.token_bottom[1][2]``
   recovery  ``func``    +2.071 ns   +4.136 ns   +4.958 ns   ``rst_core_n`` to ``u_core_reset.stage1``
   removal   ``func``    +0.563 ns   +0.305 ns   +0.173 ns   ``u_band_reset.stage2`` to ``u_capture.frame_ready[0]``
   setup     test modes  +7.782 ns   +8.888 ns   +9.311 ns   ``u_capture.frame_ready[1]`` to ``u_sequencer.u_ready1_sync.stage1``
   hold      test modes  +0.380 ns   +0.189 ns   +0.093 ns   ``u_pipe0.token_bottom[2][2]`` to ``u_pipe0.token_bottom[1][2]``
   recovery  test modes  +21.130 ns  +24.671 ns  +26.122 ns  ``rst_core_n`` to ``u_updater.coef_valid``
   removal   test modes  +0.588 ns   +0.321 ns   +0.225 ns   ``rst_band_n`` to ``u_band_reset.stage1``
   ========  ==========  ==========  ==========  ==========  ======================================================================

9.7 Module name and views
-------------------------

The views of the derivative carry the module name ``bmc`` and the ports of
the base. The two levels differ in the default of ``PIPES``, which is 1 in
the top level that the Makefile writes for the derivative. A chip therefore
takes one level or the other, and cannot hold both under these names.

``make views`` writes the derivative's views under
``build/bmc_one_pipe/views/``, beside those of both revisions, and
``make LEVEL=bmc_one_pipe views`` writes the derivative's alone. The files
are listed below.

.. table:: Hand-off views of ``bmc_one_pipe`` in ``build/bmc_one_pipe/views/``

   ==========================  ===========================================================
   File                        Content
   ==========================  ===========================================================
   ``bmc.gds``                 layout, with the cells and SRAMs of the kit merged in
   ``bmc.lef``                 abstract
   ``bmc.v``                   final netlist
   ``bmc.pins``                pin order, a copy of ``flow/bmc.pins``
   ``bmc_ss_100C_1v60.lib``    timing model at ss_100C_1v60 (estimate)
   ``bmc_tt_025C_1v80.lib``    timing model at tt_025C_1v80 (estimate)
   ``bmc_ff_n40C_1v95.lib``    timing model at ff_n40C_1v95 (estimate)
   ``bmc_<corner>.spef``       parasitics at each of the three corners
   ``bmc_<corner>.sdc``        ``func`` constraints as the timer wrote them at each corner
   ``modes/bmc_<mode>.sdc``    constraints of ``func``, ``shift`` and ``capture``
   ==========================  ===========================================================

The SRAM arcs of each timing model come from the typical view at all
three corners, and the first line of each model says so. The folder also
holds ``bmc_model.sdc``, the ``func`` constraints without the port drivers
that the timing models are written with, which is not a hand-off view. The
views of run P11 took 178 s in six OpenROAD sessions. Each corner's
parasitics, routed timing and SDC are written in a session of their own and
each timing model in another, so that no view takes its delays from another
corner.

10 90 MHz Speed Grade
=====================

Release 1.2 signed off the speed grade ``bmc_90`` in run G14. Release 1.3
laid it out again in run G16, whose sign-off passed, and run G19 of the
release run rebuilt it from the RTL with a final DEF and netlist equal to
G16's and passed its sign-off under the release bars. The figures of this
section are those of run G16 (G19 equal) unless another run is named.

10.1 When to choose it
----------------------

``bmc_90`` is the base with its core clock at 90 MHz (11.111 ns) and the RTL
built with ``GRADE`` = 90 (Gostyn-BMC Block Specification, section 7). A set
of four frames still takes 2,084 core cycles, so at 90 MHz the block takes
about 43,200 sets a second, against about 36,000 at 75 MHz, and its epochs
end sooner by the same factor. A chip that needs the faster update rate takes ``bmc_90``; one that
does not takes ``bmc`` (or ``bmc_eco``), which draws less power. The stream
keeps its word cycles and every rule of the Gostyn-BMC Interface
Specification, so the combiner's logic is the same; only its clock and its
port budget against the faster clock change. The speed grade has no
port-retargeting revision, so its coefficient stream leaves on the north
edge.

10.2 Outline and pins
---------------------

.. table:: Outline of ``bmc_90`` against the base's

   =====================  ==============================  ==============================
   Item                   ``bmc_90`` (run G16)            ``bmc`` (run R20)
   =====================  ==============================  ==============================
   Die                    3,104.08 x 1,950.24 µm          3,103.16 x 1,947.52 µm
   Core                   3,083.84 x 1,928.48 µm          3,082.92 x 1,925.76 µm
   Starting utilization   44.97%                          45.02%
   =====================  ==============================  ==============================

The sign-off holds the die area between 6,053,000 and 6,054,500 µm². The
speed grade takes the base's pin-order file ``flow/bmc.pins``, so each port
keeps its edge, order and span as a fraction of the edge (section 2). The
positions scale with the die, which is 0.92 µm wider and 2.72 µm taller, so
a pin moves by less than 3 µm against the base's. The west pins are on met3
and the south and north pins on met2. In run G16 the ports stand as
follows, at the positions of run G14 and of the first layout (run G02).

.. table:: Port groups of ``bmc_90``, run G16

   =====  ====================  ====  ======================
   Edge   Port                  Bits  Position (µm)
   =====  ====================  ====  ======================
   west   ``band0_sample``      24    58.82 to 471.58
   west   ``band0_valid``       1     489.94
   west   ``band2_sample``      24    507.62 to 921.06
   west   ``band2_valid``       1     939.42
   west   ``band_mark``         1     957.10
   west   ``clk_band``          1     975.46
   west   ``rst_band_n``        1     993.14
   west   ``band1_sample``      24    1,010.82 to 1,424.26
   west   ``band1_valid``       1     1,442.62
   west   ``band3_sample``      24    1,460.30 to 1,873.74
   west   ``band3_valid``       1     1,891.42
   south  ``scan_in``           8     842.49 to 902.75
   south  ``scan_out``          8     911.49 to 971.75
   south  ``test_mode``         1     980.49
   south  ``scan_en``           1     988.77
   south  ``ring_in_data``      32    1,055.47 to 1,508.11
   south  ``ring_in_valid``     1     1,522.83
   south  ``ring_in_ready``     1     1,537.55
   south  ``clk_core``          1     1,551.81
   south  ``rst_core_n``        1     1,566.07
   south  ``ring_out_data``     32    1,580.33 to 2,020.09
   south  ``ring_out_valid``    1     2,034.35
   south  ``ring_out_ready``    1     2,048.61
   north  ``coef_data``         48    1,720.17 to 2,945.61
   north  ``coef_valid``        1     2,971.83
   north  ``coef_epoch``        1     2,998.05
   =====  ====================  ====  ======================

10.3 Clocks and budgets
-----------------------

``clk_core`` is 11.111 ns in ``func`` with 0.334 ns of setup uncertainty;
``clk_band``, the test modes, the hold uncertainty and the insertion caps
are those of section 4.1. The port budgets in ns are those of section 3, so
the block's share of the core period shrinks: a ring path keeps 4.777 ns
after the budget and the setup uncertainty, a coefficient output 5.477 ns,
and the band inputs 5.7 ns as before. The reset and test pins take a quarter
of the core period, 2.778 ns. Run G16's own insertion check measured the
figures below, the same in every mode.

.. table:: Insertion delay of ``bmc_90``, own check, run G16

   ============  ==============  ========  ========  ======
   Clock         Corner          Largest   Mean      Cap
   ============  ==============  ========  ========  ======
   ``clk_core``  ss_100C_1v60    3.283 ns  3.078 ns  3.5 ns
   ``clk_core``  tt_025C_1v80    1.826 ns  1.717 ns  3.5 ns
   ``clk_core``  ff_n40C_1v95    1.218 ns  1.151 ns  3.5 ns
   ``clk_band``  ss_100C_1v60    2.676 ns  2.399 ns  3.0 ns
   ``clk_band``  tt_025C_1v80    1.465 ns  1.325 ns  3.0 ns
   ``clk_band``  ff_n40C_1v95    0.980 ns  0.881 ns  3.0 ns
   ============  ==============  ========  ========  ======

Its sign-off run measured a mean arrival at the port registers of 2.934 ns
on ``clk_core`` and 2.279 ns on ``clk_band`` at ss, with 0.211 and
0.166 ns of skew, and a largest clock-pin slew of 113 ps at tt. The port
registers are the base's, and the ring's sit at their pins. Each output is
driven from a cell at its pin, as in the derivative, and the largest output
slew at ss at 20 fF was 0.116 ns (``coef_data[5]``,
``scripts/output_slew.tcl``). The worst setup slack in ``func`` was
+0.124 ns at ss (at ``u_lane.product_carry_q[0][49]``), +2.435 ns at tt and
+3.295 ns at ff, and the test modes had +7.472 ns at ss. The worst hold slack
was +0.026 ns at ff, at an SRAM data pin (an estimate, from the SRAMs'
typical view).

10.4 Scan, supplies and power
-----------------------------

The scan stage stitches eight chains as in the base. In run G16 chain 0
holds 118 band flops and chains 1 to 7 hold 4,266 core flops, 609 to 611
each, and the own check shifted each chain in simulation. The
power grid is the base's script on this outline: 70 met5 straps of
``VPWR`` (y from 38.08 to 1,914.88 µm) and 71 of ``VGND`` (24.48 to
1,928.48 µm), which the chip feeds at both ends, x = 0.80 and 3,103.28 µm.
With the ``workload`` run's activity at 90 MHz the sign-off of run G16
computed 138.3 mW at tt, of which 93.4 mW in the SRAMs' typical view and
16.3 mW in the clock network, against 125.6 mW for the base at 75 MHz
(run R20). These are estimates. The static IR drop was 0.39% (7.10 mV) on
``VPWR`` and 0.39% (6.98 mV) on ``VGND``, both at ``u_work10``.

10.5 Views
----------

``make views`` writes the speed grade's views under ``build/bmc_90/views/``
with the files of section 9.7, its functional SDC being
``constraints/bmc_90_func.sdc``. The views of run G14 were built in the
clone of the release run of release 1.2 with the other levels' views. In
their timing models the rising clock-to-output at ``coef_data[0]`` at the
tables' smallest slew and load is 4.590 ns at ss, 2.479 ns at tt and
1.615 ns at ff.

11 Not Checked
==============

The items below have not been checked, or were checked only in part.

* Sections 6 and 7 give the base's figures only. In run E10 the ECO
  revision's chains had the base's lengths, and its IR drop and power equal
  the base's to the figures given there.
* No flat timing was run with the combiner, the control ring or the chip. The
  boundary rests on the budgets of section 3 and the insertion caps.
* The SRAMs were not timed at ss or ff, for want of views (section 8).
* No test patterns were generated and no fault coverage was measured. The
  testbench holds ``test_mode`` and ``scan_en`` low, and only the shift of
  each chain was simulated.
* IR drop is static only. The DRC run did not check density, and DRC and
  LVS treat the SRAMs as black boxes.
* The crossing check does not see the crossing inside the snapshot SRAMs,
  whose two ports take different clocks. That the two sides use a half in
  disjoint intervals is checked by the testbench only.
* Icarus Verilog rejects the sequencer's one-pipe branch, an enumerated
  value assigned from a conditional, so the derivative's four-state run reads
  its RTL as Yosys elaborates it without mapping. The four-state run of its
  final netlist reads the netlist itself.
* The speed grade ``bmc_90`` was signed off with its core clock at
  11.111 ns only. No run timed it with the base's 13.333 ns core clock.

