.. ==============================================================================
.. global-route-layers.rst    Layers of the long nets at global route
.. ==============================================================================

==========================================================
Runs GR1 to GR22: Layers of the Long Nets at Global Route
==========================================================

The ten SRAMs of bmc obstruct met1 to met4 over their whole area, so every
signal between them runs in the channels of the floorplan, 66 to 190 µm
wide. The vertical layers are met2 and met4, and met4 also carries the core
straps at a pitch of 27.14 µm. The channel between ``u_work10`` and
``u_work11`` carries most nets between the centre and the north edge.

Each run below is a global route of the clock-tree database of run R10 on 4
threads, with the constraints of the ``func`` mode and the settings of the
route stage of commit 0e65479 except the change listed in section 4.
Parasitics come from the global route, and slews, loads and slack are read
at ss_100C_1v60 before any repair unless a row says otherwise. Route lengths per net are summed from the
guides, gcell centre to gcell centre (gcells of 6.9 µm). No detailed route
was made.

1. Cause
========

The global router assigns layers after a two-dimensional route and keeps
each segment on the layer that needs the fewest vias while that layer has
room. Over the block met1 and met2 were 16% and 17% used in GR1, so long nets
stayed on them wherever they fitted. The resistance-aware option (GR2) and a
share of critical nets (GR4, GR7) left the long routes as they were.

In the north channel both vertical layers were full. The heat map of GR17
put 340 of the channel's 969 gcells at 100% on met2, and 343 on met4. A gcell
holds seven or eight met4 tracks and the adjustment is taken in whole
tracks, so the stage's 0.10 on met4 cost 15.7% of its resources (405,247
against 480,651 with none held back), and 0.05 (GR14) gave the same demand
and wire length as GR1. With met4 full, the router sent nets round
``u_work10`` or ``u_work11`` instead, mostly on met1 and met2. Two nets that
the routed repair of R06 and R07 named are such detours. ``net8337`` runs
from ``place8417`` (``buf_2``) to ``g_pipe1.u_pipe1.bank0_enable0/D``, and in
GR1 went up the west side of ``u_work10`` and back along its north edge. The
leaf ``clkbuf_split_18_output`` reaches
``u_work11.u_work11.g_read0.read0_issued/CLK``, the 470 ps clock pin of R07,
and in GR1 went up the east side of ``u_work11``. In GR10 both run up the
channel, mostly on met4.

.. code-block:: text

   GR1   net8337                  met1  345  met2  586  met3  690  met4  124 (µm)
   GR1   clkbuf_split_18_output   met1  911  met2  566  met3   48  met4   28 (µm)
   GR10  net8337                  met1    0  met2    0  met3   14  met4  393 (µm)
   GR10  clkbuf_split_18_output   met1    0  met2   48  met3  117  met4  352 (µm)

Moving wire up by holding back more of the lower layers did not help. With
met1 at 0.60 (GR8), about 35,000 of demand moved to met3, whose wire
estimate has the highest capacitance (0.215 fF/µm against 0.172 on met1),
and the pins over the slew limit rose from 15 to 41. With met1 and met2 at
0.60 (GR3) the north channel overflowed, and with met2 alone at 0.60 (GR9)
the router was still in its congestion iterations when it was stopped.

2. Fix
======

The route stage now holds back no met4 (adjustment 0.00), which gives the
channel its seventh or eighth met4 track in every gcell. Overflow stays at
zero, the detours in the channel shorten, and the global route's own repair
has less to do. The other layers keep their adjustments. Run GR19 also gave
met2 more tracks (0.20), which drew the long nets back from met4 to met2, so
it was not kept.

.. code-block:: text

   GR1   met4            405247         20778            5.13%             0 /  0 /  0
   GR10  met4            480651         24659            5.13%             0 /  0 /  0
   GR12  [INFO RSZ-0034] Found 143 slew violations.
   GR13  [INFO RSZ-0034] Found 127 slew violations.

3. Results
==========

The table compares the route stage's settings (GR1, repeated with the
stage's ``repair_design`` as GR12) with the fix (GR10, repeated as GR13).
Loads and hold at SRAM pins rest on the macros' typical view and are
estimates.

.. list-table:: Global route before and after the fix
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Runs
     - GR1, GR12, GR17
     - GR10, GR13, GR18
   * - Demand on met1, met2, met3, met4
     - 121,842, 107,671, 47,269, 20,778
     - 120,724, 103,721, 46,728, 24,659
   * - met4 resources
     - 405,247
     - 480,651
   * - Overflow
     - 0
     - 0
   * - Wire length
     - 2,740,859 µm
     - 2,724,906 µm
   * - Vias
     - 280,824
     - 280,588
   * - North-channel gcells at 100% on met2, met4
     - 340, 343
     - 256, 302
   * - Nets with over 500 µm on met1 and met2
     - 333
     - 303
   * - Longest met1 routes
     - ``scan_en_buffered143`` 1,104 µm, ``net12820`` 1,028 µm
     - ``scan_en_buffered143`` 1,104 µm, ``scan_in_buffered_5`` 966 µm
   * - Longest met2 routes
     - ``net9031`` 932 µm, ``net12820`` 904 µm
     - ``net12027`` 849 µm, ``net12045`` 842 µm
   * - Pins over the slew limit at ss
     - 15, worst 2.35 ns at ``g_pipe1.u_pipe1.bank0_enable0/D``
     - 10, worst 1.41 ns at ``_53814_/A2``
   * - Pins over their load limit at ss
     - 3, two of them SRAM ``dout1`` pins (estimate)
     - 1, an SRAM ``dout1`` pin (estimate)
   * - Violations found by ``repair_design`` (20% margins)
     - 143 slew, 2 load
     - 127 slew, 1 load
   * - Cells resized and buffers added by it
     - 100 and 52
     - 88 and 43
   * - Worst setup slack of ``clk_core`` at ss
     - +0.216 ns at ``u_updater.u_cordic.y[23]/D``
     - +0.254 ns, same endpoint
   * - Worst hold slack of ``clk_core`` at ff
     - −0.037 ns at ``g_pipe1.u_pipe1.top_result[1][15]/SCD``
     - +0.100 ns at ``u_snap1`` ``addr1[8]`` (estimate)

On met1 and met2 the write-data nets of ``u_acc`` (32 ``din0`` nets) shortened
from 22.8 mm (GR1) to 20.4 mm (GR10), and they still go round the macro.

4. Trials
=========

The trials are listed in the order they were made, each against GR1.

.. list-table:: Global-route trials on the R10 clock-tree database
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - GR1
     - none (met1 to met4 at 0.30, 0.30, 0.10, 0.10)
     - the demand of R07, 15 slew and 3 load pins
   * - GR2
     - ``-resistance_aware``
     - demand within 1% of GR1, the same long routes
   * - GR3
     - met1 and met2 at 0.60
     - overflow 851, mostly in and around the north channel
   * - GR4
     - ``-critical_nets_percentage 10``
     - the demand, wire length and slack of GR1
   * - GR5
     - ``-use_cugr``
     - overflow 6,666, 1,007 slew pins, setup −1.562 ns
   * - GR6
     - signals on met2 to met4
     - wire length +12%, 892 slew pins, setup −0.025 ns
   * - GR7
     - ``-resistance_aware -critical_nets_percentage 30``
     - demand within 2% of GR1, 16 slew pins
   * - GR8
     - met1 at 0.60
     - met3 demand 82,249, 41 slew and 4 load pins
   * - GR9
     - met2 at 0.60
     - still in congestion iterations after 25 rounds, stopped
   * - GR10
     - met4 at 0.00
     - the fix
   * - GR11
     - met2 at 0.45, met4 at 0.00
     - 42 slew and 5 load pins
   * - GR12, GR13
     - GR1 and GR10 with the stage's ``repair_design``
     - 143 and 127 slew violations found
   * - GR14
     - met4 at 0.05
     - the demand, wire length and slack of GR1
   * - GR15, GR16
     - the pictures of section 5
     - demand equal to GR1 and GR10
   * - GR17, GR18
     - heat-map figures of GR1 and GR10
     - section 1 and the table above
   * - GR19
     - met2 at 0.20, met4 at 0.00
     - met4 demand 19,205, 1,117 nets over 300 µm on met1 and met2, setup +0.237 ns
   * - GR20, GR21
     - worst paths of GR1 and GR10
     - the slack rows above
   * - GR22
     - the global-route part of the committed ``flow/route.tcl``
     - the demand, wire length, slack and violations of GR10

5. Congestion pictures
======================

The pictures show the met4 heat map of the global route, before (GR15) and
after (GR16). They are the met4 pictures of ``scripts/congestion_image.tcl``,
run with met4 at 0.10 and at 0.00 in ``ADJUSTMENTS``, reduced to 720 pixels
wide and 64 colours with ImageMagick's ``convert``. The band of high usage
from the centre to the north edge runs through the channel between
``u_work10`` and ``u_work11``.

.. figure:: global-route-gr15.png

   met4 usage at global route with 0.10 held back, run GR15

.. figure:: global-route-gr16.png

   met4 usage at global route with no met4 held back, run GR16

6. Open and unchecked
=====================

- No detailed route or routed repair was made, so what the routed repair
  gains is unchecked until the next full run. The detailed router now gets
  guides that use every met4 track in much of the north channel, and in R04
  it took nets in the channels between the work SRAMs far from their guides.
- The north channel stays full on both vertical layers (256 and 302 gcells
  at 100% in GR18). Its width and the met4 strap pitch belong to the frozen
  floorplan and grid, so the detours left there, and the routed repair that
  splits them, stay.
- The ``din0`` pins of ``u_acc`` face south, by the frozen orientation, so
  its write-data nets still go round the macro.
- No change to the shared settings is proposed. The wire estimate of the
  placement stages (met2) was not tried against the routed layers.
- The route log of R07 shows 144 slew and 2 load violations found by
  ``repair_design`` at this step, one slew violation more than GR12. The
  difference was not traced.
- The trials shared the machine with other jobs, so their run times were
  not compared.
