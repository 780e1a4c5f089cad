.. ==============================================================================
.. runs.rst    Table of the flow runs of Gostyn-BMC
.. ==============================================================================

=====================
Gostyn-BMC Flow Runs
=====================

Each row is one run of the flow on the full design, with the stage that it
reached and its figures at that stage. Setup slack is the worst at
ss_100C_1v60 in the ``func`` mode, with ideal clocks before the tree and
propagated clocks after it, and hold slack is given at the corner named.
Overflow is the global router's total, and area is the standard-cell area of
the stage's netlist. A record of each run that decided something is listed in
the last column.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS core / band (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (µm²)
     - Record
   * - R01 trial, ripple adders
     - 68b2543 (RTL)
     - global placement
     - 43,743
     - −4.88 / +3.27
     - −144.5
     - not run
     - not run
     - not run
     - 338,370
     - ``placement-ripple-adders.rst``
   * - R02 first synthesis count
     - 9dc861a
     - synthesis
     - 35,656 (two pipes), 26,451 (one pipe)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 296,139 and 220,532
     - ``synthesis-pipes.rst``
   * - R03 first placement
     - 779406a
     - detailed placement, trial global route
     - 35,656 before scan and repair
     - +1.74 / +3.30
     - 0.00
     - +0.31
     - 0
     - not run
     - 296,139 at synthesis
     - ``placement-first.rst``
   * - R04 first route, trial
     - 5bb65df and trial scripts
     - GDS, first sign-off run
     - 39,532 and 2,077 diodes
     - +0.682 / +2.99 routed, propagated clocks
     - 0 in func
     - +0.031 at ff
     - 0
     - 0 from the router, 1 from the kit's deck
     - 384,496
     - ``route-trial.rst``
   * - R05 routed repair
     - f21a705
     - GDS, whole sign-off run
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0
     - clean
     - not recorded
     - ``route-repair.rst``
   * - R06 read registers at the SRAM pins
     - 3abac57 with the scripts of f3285cb
     - GDS, whole sign-off run
     - 39,599 and 2,081 diodes
     - +0.754 / not recorded, routed, propagated clocks
     - 0 in func
     - met in func, −0.479 removal in shift and capture
     - 0
     - clean
     - not recorded
     - ``route-repair.rst``
   * - R07 test-mode hold, long legs split
     - 33e6589 with the scripts of 4a3ff48, first long-leg rule
     - GDS, whole sign-off run
     - 39,692 and 2,107 diodes
     - +0.837 / not recorded, routed, propagated clocks
     - 0 in every mode
     - +0.072 at ff in every mode
     - 0
     - clean
     - 402,315
     - ``route-repair.rst``
   * - R09 whole sign-off pass
     - 5bfc47d (flow), 3abac57 (RTL)
     - GDS, whole sign-off run, SIGNOFF PASS
     - 39,635 and 2,086 diodes
     - +0.835 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.042 at ff in every mode
     - 0
     - clean
     - 401,724
     - ``route-repair.rst``
   * - R08 make signoff, clean checkout
     - cd40864
     - GDS, whole sign-off run and own checks, 1 h 35 min
     - 41,720 with diodes
     - +0.835 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.042 at ff in every mode
     - 0
     - clean
     - 406,930 (utilization check)
     - ``route-repair.rst``
   * - R10 pad moved on the slow branch
     - 55f24d9 (flow), 3abac57 (RTL)
     - GDS, whole sign-off run, SIGNOFF PASS
     - 39,634 and 2,084 diodes
     - +0.835 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.042 at ff in every mode
     - 0
     - clean
     - 401,710
     - ``route-repair.rst``
   * - GR1 to GR22 global-route trials
     - 0e65479, and the route stage with met4 not held back
     - global route of R10's clock-tree database
     - not recorded
     - +0.216 / +2.607 (GR1), +0.254 / +2.599 (GR10), global-route parasitics
     - not recorded
     - −0.037 (GR1), +0.100 (GR10, an SRAM pin, estimate) at ff, before repair
     - 0 in GR1 and GR10
     - not run
     - not recorded
     - ``global-route-layers.rst``
   * - R11 shorter core clock tree
     - 41d789d (flow), 3abac57 (RTL)
     - GDS, whole sign-off run, SIGNOFF FAIL on one slew pin and the record
     - 39,556 and 2,332 diodes
     - +0.892 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.029 at ff
     - 0
     - clean
     - 405,930
     - ``clock-tree.rst``
   * - R12 base sign-off from a clean checkout
     - 202d1c6
     - GDS, whole sign-off run, SIGNOFF PASS, own checks pass
     - 39,568 and 2,296 diodes
     - +0.826 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.021 at ff in every mode
     - 0
     - clean
     - 406,043
     - ``base-signoff.rst``
   * - R13 release run, both revisions
     - 937e0f2
     - GDS, whole sign-off run under the release bars, SIGNOFF FAIL on the record; stopped in the ECO stage
     - 39,553 and 2,351 diodes
     - +0.925 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.023 at ff in every mode
     - 0
     - clean
     - 406,109
     - ``release.rst``
   * - R14 release run, both revisions (release 1.0)
     - d84ed64
     - GDS, whole sign-off run under the release bars, SIGNOFF PASS, own checks pass
     - 39,564 and 2,380 diodes
     - +0.835 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.077 at ff in every mode
     - 0
     - clean
     - 406,345
     - ``release.rst``
   * - R15 repeat of the release run
     - 519557a
     - GDS, both whole sign-off runs under the release bars, SIGNOFF PASS, own checks pass
     - 39,564 and 2,380 diodes, as R14
     - +0.835 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.077 at ff in every mode
     - 0
     - clean
     - 406,345
     - ``release.rst``
   * - R16 release run, three levels (release 1.1)
     - 70f646c
     - GDS, whole sign-off run under the release bars, SIGNOFF PASS, own checks pass; final DEF equal to R15's
     - 39,564 and 2,380 diodes
     - +0.835 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.077 at ff in every mode
     - 0
     - clean
     - 406,345
     - ``release-1.1.rst``
   * - R17 release run, four levels (release 1.2)
     - 3582d4a
     - GDS, whole sign-off run under the release bars, SIGNOFF PASS, own checks pass; final DEF equal to R15's
     - 39,564 and 2,380 diodes
     - +0.835 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.077 at ff in every mode
     - 0
     - clean
     - 406,345
     - ``release-1.2.rst``
   * - R18 first layout of the mended RTL
     - 9767f44
     - GDS, whole sign-off run: SIGNOFF FAIL on DRC (one npc.2 marker beside an ``and2_0``) and on setup of ``rst_band_n`` into ``u_band_reset_core.stage1`` in ``shift`` and ``capture``; own checks pass
     - 41,705 placed with diodes
     - +1.116 in func at ss; −4.111 in shift and capture at ss
     - 0 in func; −4.111 in each test mode
     - +0.084 at ff in every mode
     - 0
     - 1 (npc.2)
     - 404,517
     - ``reset-sync.rst``
   * - R19 base on the mended RTL
     - a3ff8a1 to routing, ba6316e from the routed repair on
     - GDS, routed repair clean in four rounds, whole sign-off run: SIGNOFF FAIL in clocks (port-register skew of clk_core 0.571 ns against 0.5 at ss) and slack (hold −0.004 ns at ff, ``scan_in[5]`` to ``u_ring.ring_out_data[19]/SCD``)
     - 42,136 placed with diodes
     - +0.715 in func at ss
     - 0 in every mode
     - −0.004 at ff in every mode
     - 0
     - clean
     - 408,718
     - ``reset-sync.rst``
   * - R20 base, routed repair again on R19's routes
     - a3ff8a1 to routing, fafa6a7 from the routed repair on, sign-off at f9f3415
     - GDS, routed repair clean in four rounds, whole sign-off run: SIGNOFF PASS, own checks pass
     - 42,130 placed with diodes
     - +0.699 in func at ss
     - 0 in every mode
     - +0.062 at ff in every mode
     - 0
     - clean
     - 408,567
     - ``port-skew.rst``
   * - R21 base from a clean clone
     - c817b2e
     - GDS, whole sign-off run: SIGNOFF PASS, own checks pass; final DEF equal to R20's
     - 42,130 placed with diodes
     - +0.699 in func at ss
     - 0 in every mode
     - +0.062 at ff in every mode
     - 0
     - clean
     - 408,567
     - ``port-skew.rst``
   * - R22 base, release run of release 1.3
     - e2b8251
     - GDS, whole sign-off run under the release bars: SIGNOFF PASS, own checks pass; final DEF equal to R20's
     - 42,130 placed with diodes
     - +0.699 in func at ss
     - 0 in every mode
     - +0.062 at ff in every mode
     - 0
     - clean
     - 408,567
     - ``release-1.3.rst``
   * - R23 base, antenna ratios in the GDS
     - eefaa34
     - GDS, whole sign-off run under the release bars: SIGNOFF PASS, own checks pass, GDS antenna check 234,513 partial nets within the ratio
     - 42,917 placed with 3,232 diodes
     - +0.675 in func at ss
     - 0 in every mode
     - +0.061 at ff in every mode
     - 0
     - clean
     - 410,608
     - ``antenna-gds.rst``
   * - A01 GDS antenna check on the base's route stage
     - e208204 (layout), b6d2181 (check)
     - route stage, rebuilt on 8 threads and streamed to GDS: GDS antenna check failed on 12 partial nets, among them 7,277 against 4,513 on met3
     - not recorded
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``antenna-gds.rst``
   * - E01 ECO revision, first make eco
     - 6909ac3 on the database of R10
     - GDS, whole sign-off run, electrical failed
     - 108 added (88 of them diodes), 162 moved, 41 resized
     - +0.835 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.042 at ff in every mode
     - not run
     - clean
     - 407,380
     - ``eco.rst``
   * - E02 ECO revision, repair in rounds
     - 6909ac3 with the repair rounds of 22759b9, on the database of R10
     - functional repair, stopped in round 3
     - not recorded
     - not recorded
     - not recorded
     - +0.042 in func
     - not run
     - not run
     - not recorded
     - ``eco.rst``
   * - E03 ECO revision, repeaters on the new lines
     - 22759b9 on the database of R10
     - GDS, whole sign-off run, SIGNOFF PASS
     - 393 added (238 of them diodes), 154 moved, 16 resized
     - +0.835 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.042 at ff in every mode
     - not run
     - clean
     - 408,704
     - ``eco.rst``
   * - E04 ECO revision on the base of R12
     - f0a0be3 (stage), 74ca5db (sign-off)
     - GDS, whole sign-off run of bmc_eco, SIGNOFF PASS, own checks pass
     - 390 added, 166 moved, 17 resized (247 by the sign-off count)
     - +0.781 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.021 at ff in every mode
     - 0
     - clean
     - 407,816
     - ``eco.rst``
   * - E05 ECO revision in the release run R14
     - d84ed64, on the base of R14
     - GDS, whole sign-off run of bmc_eco under the release bars, SIGNOFF PASS, own checks pass
     - 390 added, 166 moved, 17 resized (247 by the sign-off count)
     - +0.783 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.077 at ff in every mode
     - 0
     - clean
     - 408,118
     - ``release.rst``
   * - E06 ECO revision in the release run R16
     - 70f646c, on the base of R16
     - GDS, whole sign-off run of bmc_eco under the release bars, SIGNOFF PASS, own checks pass; final DEF equal to R15's
     - 390 added, 166 moved, 17 resized (247 by the sign-off count)
     - +0.783 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.077 at ff in every mode
     - 0
     - clean
     - 408,118
     - ``release-1.1.rst``
   * - E07 ECO revision in the release run R17
     - 3582d4a, on the base of R17
     - GDS, whole sign-off run of bmc_eco under the release bars, SIGNOFF PASS, own checks pass; final DEF equal to R15's
     - 390 added, 166 moved, 17 resized (247 by the sign-off count)
     - +0.783 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.077 at ff in every mode
     - 0
     - clean
     - 408,118
     - ``release-1.2.rst``
   * - E08 ECO revision on R18
     - 9767f44, on the base of R18
     - GDS; sign-off not run, since the base's SDC and padding changed
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - not run
     - not recorded
     - ``reset-sync.rst``
   * - E09 ECO revision on R19
     - ba6316e, on the base of R19
     - GDS, whole sign-off run: SIGNOFF FAIL on the base's two misses (port-register skew 0.572 ns, hold −0.004 ns at ff); ``frozen`` and equivalence pass, 248 ECO cells
     - 42,544 placed with diodes
     - +0.715 in func at ss
     - 0 in every mode
     - −0.004 at ff in every mode
     - 0
     - clean
     - 410,586
     - ``reset-sync.rst``
   * - E10 ECO revision on R20
     - fafa6a7, on the base of R20, sign-off at f9f3415
     - GDS, whole sign-off run: SIGNOFF PASS, ``frozen`` and equivalence pass, 248 ECO cells, own checks pass
     - 42,538 placed with diodes
     - +0.699 in func at ss
     - 0 in every mode
     - +0.062 at ff in every mode
     - 0
     - clean
     - 410,435
     - ``port-skew.rst``
   * - E11 ECO revision on R21
     - c817b2e, on the base of R21
     - GDS whose final DEF equals E10's, whole sign-off run: SIGNOFF PASS, own checks pass
     - 42,538 placed with diodes
     - +0.699 in func at ss
     - 0 in every mode
     - +0.062 at ff in every mode
     - 0
     - clean
     - 410,435
     - ``port-skew.rst``
   * - E12 ECO revision, release run of release 1.3
     - e2b8251, on the base of R22
     - GDS whose final DEF equals E10's, whole sign-off run under the release bars: SIGNOFF PASS, own checks pass
     - 42,538 placed with diodes
     - +0.699 in func at ss
     - 0 in every mode
     - +0.062 at ff in every mode
     - 0
     - clean
     - 410,435
     - ``release-1.3.rst``
   * - E13 ECO revision, antenna ratios in the GDS
     - eefaa34, on the base of R23
     - GDS, whole sign-off run under the release bars: SIGNOFF PASS, own checks pass, GDS antenna check 235,220 partial nets within the ratio
     - 163 added, 85 moved, 5 resized by the sign-off count; 43,322 placed with 3,474 diodes
     - +0.675 in func at ss
     - 0 in every mode
     - +0.061 at ff in every mode
     - not run
     - clean
     - 412,443
     - ``antenna-gds.rst``
   * - P01 one-pipe derivative, first layout
     - 981f5ff
     - GDS, whole sign-off run: all but ``record`` passed (no row yet), own checks but a fixed SRAM clock-pin count
     - 29,721 and 1,803 diodes
     - +0.319 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.099 at ff in every mode
     - 0
     - clean
     - 310,370
     - ``one-pipe.rst``
   * - P02 one-pipe derivative on 7 threads
     - f86bf20
     - routing, stopped in the routed repair; placement, tree and routing equal to P01's
     - as P01
     - not judged
     - not judged
     - not judged
     - 0
     - clean
     - as P01
     - ``one-pipe.rst``
   * - P03 one-pipe derivative in the release run R16
     - 70f646c
     - GDS, whole sign-off run under the release bars, SIGNOFF PASS, own checks pass; final DEF equal to P01's
     - 29,721 and 1,803 diodes
     - +0.319 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.099 at ff in every mode
     - 0
     - clean
     - 310,370
     - ``release-1.1.rst``
   * - P04 one-pipe derivative in the release run R17
     - 3582d4a
     - GDS, whole sign-off run under the release bars, SIGNOFF PASS, own checks pass; final DEF equal to P01's
     - 29,721 and 1,803 diodes
     - +0.319 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.099 at ff in every mode
     - 0
     - clean
     - 310,370
     - ``release-1.2.rst``
   * - P05 one-pipe derivative on the mended RTL, first layout
     - 9767f44
     - GDS, routed repair clean in three rounds; sign-off not run, since the SDC and padding changed
     - not recorded
     - not run
     - not run
     - not run
     - 0
     - not run
     - not recorded
     - ``reset-sync.rst``
   * - P06 one-pipe derivative on the mended RTL
     - a3ff8a1 to routing, ba6316e from the routed repair on
     - routed with no overflow and 0 router violations; the routed repair's rounds each stopped at DRT-1231 (``u_regs.set_count[11]/RESET_B``), and the second round was stopped unfinished; no sign-off
     - not recorded
     - not run
     - not run
     - not run
     - 0
     - not run
     - not recorded
     - ``reset-sync.rst``
   * - P07 one-pipe derivative, routed repair again on P06's routes
     - a3ff8a1 to routing, fafa6a7 from the routed repair on, sign-off at f9f3415
     - GDS, routed repair clean in five rounds, whole sign-off run: SIGNOFF FAIL in ``clocks`` (clk_band port skew 0.771 ns at ss); own insertion check failed (clk_band 3.190 ns against 3.0 ns)
     - 31,103 placed with diodes
     - +0.669 in func at ss
     - 0 in every mode
     - +0.093 at ff in every mode
     - 0
     - clean
     - 308,189
     - ``port-skew.rst``
   * - P08 one-pipe derivative, leaf buffers copied
     - a3ff8a1 to routing, eac349e from the routed repair on
     - routed repair: the router stopped at DRT-1231 in rounds 1 and 2, each retry about 50 minutes; stopped in round 2, no GDS
     - not recorded
     - not run
     - not run
     - not run
     - 0
     - not run
     - not recorded
     - ``port-skew.rst``
   * - P09 one-pipe derivative, pin access nets routed in every round
     - a3ff8a1 to routing, f07dbd8 from the routed repair on
     - routed repair: no DRT-1231, but a copied branch buffer left 11 slew violations after round 6; stopped, no GDS
     - not recorded
     - not run
     - not run
     - not run
     - 0
     - not run
     - not recorded
     - ``port-skew.rst``
   * - P10 one-pipe derivative, only leaf buffers copied
     - a3ff8a1 to routing, 0c344b9 from the routed repair on
     - GDS, routed repair clean in three rounds, whole sign-off run: SIGNOFF PASS; own insertion check failed its parasitics item (two leaf buffers left driving nothing), every other own check passed
     - 31,053 placed with diodes
     - +0.694 in func at ss
     - 0 in every mode
     - +0.059 at ff in every mode
     - 0
     - clean
     - 307,965
     - ``port-skew.rst``
   * - P11 one-pipe derivative, leaf buffers moved
     - a3ff8a1 to routing, a855575 from the routed repair on
     - GDS, routed repair clean in three rounds, whole sign-off run: SIGNOFF PASS, own checks pass
     - 31,050 placed with diodes
     - +0.694 in func at ss
     - 0 in every mode
     - +0.093 at ff in every mode
     - 0
     - clean
     - 307,917
     - ``port-skew.rst``
   * - P12 one-pipe derivative, release run of release 1.3
     - e2b8251
     - GDS from the RTL, routed repair clean in three rounds, whole sign-off run under the release bars: SIGNOFF PASS, own checks pass; final DEF equal to P11's
     - 31,050 placed with diodes
     - +0.694 in func at ss
     - 0 in every mode
     - +0.093 at ff in every mode
     - 0
     - clean
     - 307,917
     - ``release-1.3.rst``
   * - P13 one-pipe derivative, antenna ratios in the GDS
     - eefaa34
     - GDS, whole sign-off run under the release bars: SIGNOFF PASS, own checks pass, GDS antenna check 180,544 partial nets within the ratio
     - 32,036 placed with 2,550 diodes
     - +0.647 in func at ss
     - 0 in every mode
     - +0.097 at ff in every mode
     - 0
     - clean
     - 310,396
     - ``antenna-gds.rst``
   * - G01 release 1.1's routed base timed at 90 MHz
     - b4d86a4
     - timing of R15's final database under ``constraints/bmc_90_func.sdc``, own extraction
     - as R15
     - −1.321 core, routed, propagated clocks
     - 72 endpoints fail
     - not judged
     - as R15
     - as R15
     - as R15
     - ``speed-grade-map.rst``
   * - G02 speed grade, first layout
     - b4d86a4
     - GDS, whole sign-off run: FAIL on ``slack`` and ``drc``, every own check passed
     - 36,031 after synthesis; 40,070 and 2,442 diodes routed
     - −0.118 worst over both clocks, routed, propagated clocks
     - 4 endpoints, −0.203 in all
     - +0.043 at ff in every mode
     - 0
     - 1 (npc.2)
     - 409,361
     - ``speed-grade.rst``
   * - G03 routed setup repair on G02's wires
     - b956073
     - routed repair, stopped by signal 11 in round 1, twice
     - as G02
     - not judged
     - not judged
     - not judged
     - 0
     - not judged
     - as G02
     - ``speed-grade.rst``
   * - G04 and2_0 padded on its left
     - 8a17cb2
     - routing, stopped
     - as G02
     - not judged
     - not judged
     - not judged
     - 0
     - not judged
     - not judged
     - ``speed-grade.rst``
   * - G05 setup margin 0.25 ns at global route
     - 90ddcf3
     - GDS; own extraction and timing only
     - not counted
     - −0.324 core, own extraction
     - 4 endpoints
     - +0.043 at ff (routed hold stage)
     - 0
     - not judged
     - not counted
     - ``speed-grade.rst``
   * - G06 and2_0 padded on both sides, hold repairs keep the setup margin
     - ba9df64
     - routed repair round 2, stopped
     - not counted
     - −0.157 core, own extraction, round 2
     - not judged
     - not judged
     - 0
     - not judged
     - not counted
     - ``speed-grade.rst``
   * - G07 select copies on the lane's gated clock
     - ab1bace
     - routed repair round 3, stopped by signal 11
     - not counted
     - −0.100 core, own extraction, round 2
     - not judged
     - not judged
     - 0
     - not judged
     - not counted
     - ``speed-grade.rst``
   * - G08 no delay cells in the setup and electrical repair at global route
     - b2992cf
     - routed repair round 1, stopped by signal 11
     - not counted
     - +0.042 core, own extraction, round 1
     - not judged
     - not judged
     - 0
     - not judged
     - not counted
     - ``speed-grade.rst``
   * - G09 routed repair counting failing endpoints only, on G08's routing
     - 08ae848
     - routed repair round 1, stopped by signal 11 in the antenna repair
     - not counted
     - no failing endpoint, own extraction, round 1
     - not judged
     - not judged
     - 0
     - not judged
     - not counted
     - ``speed-grade.rst``
   * - G10 one antenna pass a process, on G08's routing
     - cfe3046
     - GDS, sign-off run: ``slack``, ``drc``, ``lvs`` pass, ``electrical`` fails (3 pins at 0.7551 ns), the design-file checks stopped on a missing top-level copy, then design, bench, coverage and gatesim pass in a run of their own; every own check passed
     - 36,031 after synthesis; 42,434 placed with diodes
     - +0.062 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.072 at ff in every mode
     - 0
     - clean
     - 409,597
     - ``speed-grade.rst``
   * - G11 routed repair rounds 5 and 6 on G10
     - 1282171
     - routed repair: round 5 changed nothing, three slew pins left
     - as G10
     - no failing endpoint, own extraction
     - not judged
     - not judged
     - 0
     - not judged
     - as G10
     - ``speed-grade.rst``
   * - G12 driver upsizing on a short net, round 6 on G11 (not kept)
     - work branch, not merged
     - routed repair: changed nothing, the driver already the largest ``xnor2``
     - as G10
     - not judged
     - not judged
     - not judged
     - 0
     - not judged
     - as G10
     - ``speed-grade.rst``
   * - G13 lighter load on a short net, rounds 7 and 8 on G11
     - 1a75d49
     - GDS, SIGNOFF PASS (lock not compared in the work tree); every own check passed
     - 36,031 after synthesis; 42,434 placed with diodes
     - +0.063 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.072 at ff in every mode
     - 0
     - clean
     - 409,585
     - ``speed-grade.rst``
   * - G14 speed grade in the release run R17
     - 3582d4a
     - GDS, whole sign-off run under the release bars, SIGNOFF PASS, own checks pass
     - 36,031 after synthesis; 42,432 placed with diodes
     - +0.102 worst over both clocks, routed, propagated clocks
     - 0 in every mode
     - +0.072 at ff in every mode
     - 0
     - clean
     - 409,580
     - ``release-1.2.rst``
   * - G15 speed grade on the mended RTL, first layout
     - 9767f44
     - GDS, routed repair clean in four rounds; sign-off not run, since the SDC and padding changed
     - not recorded
     - not run
     - not run
     - not run
     - 0
     - not run
     - not recorded
     - ``reset-sync.rst``
   * - G16 speed grade on the mended RTL
     - a3ff8a1
     - GDS, routed repair clean in three rounds, whole sign-off run: SIGNOFF PASS, own checks pass
     - 42,385 placed with diodes
     - +0.124 in func at ss (core 11.111 ns)
     - 0 in every mode
     - +0.026 at ff in every mode (an SRAM data pin, estimate)
     - 0
     - clean
     - 409,694
     - ``reset-sync.rst``
   * - G17 speed grade, routed repair again on G16's routes
     - a3ff8a1 to routing, fafa6a7 from the routed repair on
     - GDS whose DEF and netlist equal G16's; no sign-off run, G16's stands
     - as G16
     - as G16
     - as G16
     - as G16
     - 0
     - as G16
     - as G16
     - ``port-skew.rst``
   * - G18 speed grade from a clean clone
     - c817b2e
     - GDS, whole sign-off run: SIGNOFF PASS, own checks pass; final DEF equal to G16's
     - 42,385 placed with diodes
     - +0.124 in func at ss (core 11.111 ns)
     - 0 in every mode
     - +0.026 at ff in every mode (an SRAM data pin, estimate)
     - 0
     - clean
     - 409,694
     - ``port-skew.rst``
   * - G19 speed grade, release run of release 1.3
     - e2b8251
     - GDS, whole sign-off run under the release bars: SIGNOFF PASS, own checks pass; final DEF equal to G16's
     - 42,385 placed with diodes
     - +0.124 in func at ss (core 11.111 ns)
     - 0 in every mode
     - +0.026 at ff in every mode (an SRAM data pin, estimate)
     - 0
     - clean
     - 409,694
     - ``release-1.3.rst``
   * - G20 speed grade, antenna ratios in the GDS
     - eefaa34
     - GDS, whole sign-off run under the release bars: SIGNOFF PASS after ``excepted_endpoints`` was recorded anew (58), own checks pass, GDS antenna check 236,583 partial nets within the ratio
     - 43,383 placed with 3,317 diodes
     - +0.133 in func at ss (core 11.111 ns)
     - 0 in every mode
     - +0.081 at ff in every mode (an SRAM data pin, estimate)
     - 0
     - clean
     - 412,406
     - ``antenna-gds.rst``
   * - S01 base with 100 spare clusters of sdfrtp_2 flops
     - 3a2e3b5
     - scan stage, stopped: repair sized four fixed spare flops up over their neighbours (DPL-0033)
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - ``spares.rst``
   * - S02 base with sdfrtp_4 spare flops
     - 6dcf9fb
     - clock tree, stopped at routing: clk_core 3.683 ns mean, 3.818 ns largest at ss
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - ``spares.rst``
   * - S03 spare flops in regions of their own
     - db815a6
     - clock tree, stopped at routing: clk_core 3.206 ns mean, 3.337 ns largest at ss; a repair buffer 331.2 µm from any cluster
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - ``spares.rst``
   * - S04 base with 135 spare clusters covering the rows
     - 22c2771
     - routed, in the routed repair's first round when this table was written; clk_core 3.147 ns mean, 3.316 ns largest at ss after the tree
     - 2,196 spare cells in 135 clusters
     - +0.478 / +2.919 after routing, global-route parasitics
     - not recorded
     - −0.178 at ff after routing, global-route parasitics, before hold repair
     - 0
     - 0 after routing
     - 498,248 after routing, report_design_area less the macros
     - ``spares.rst``
   * - S05 repeaters on the spare legs
     - 23df5f4 on S04's scan database
     - clock tree, stopped: clk_core 3.137 ns mean, 3.505 ns largest at ss
     - as S04
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - as S04
     - ``spares.rst``
   * - M00 metal-only fix, trial on S04's routed database
     - 01a6b03 to a87cc62, by hand
     - patch, connection and routing of the changed nets; one released net over the antenna ratio
     - 57 gates and 3 flops of the spares
     - not run
     - not run
     - not run
     - 0
     - 0 in the scratch session
     - no cell added
     - ``metal.rst``
   * - M01 metal-only fix, second trial on S04's routed database
     - 297adf7 and 57569d8, by hand
     - patch, connection, routing and three antenna passes; sign-off ``equiv`` and ``frozen`` pass, ``structure`` fails on the base's tie nets
     - 57 gates and 3 flops of the spares, and 5 spare diodes
     - not run
     - not run
     - not run
     - 0
     - 0 in the scratch session; two nets over the antenna ratio
     - no cell added
     - ``metal.rst``
   * - S06 one repeater a millimetre on the spare legs
     - 180b1d4
     - routed in 4,080 s; stopped in the routed repair's first router pass (9,876 violations); clk_core 3.181 ns mean, 3.583 ns largest at ss after the tree
     - 2,196 spare cells in 135 clusters
     - +0.246 core after routing, global-route parasitics
     - not recorded
     - −0.146 at ff after routing, global-route parasitics, before hold repair
     - 0
     - 0 after routing
     - not recorded
     - ``spares.rst``
   * - C07 equal repeaters within a spare branch
     - a637bb1's tree on S06's scan database
     - clock tree only: clk_core 3.176 ns mean, 3.336 ns largest at ss, 0.296 ns skew
     - as S06
     - not run
     - not run
     - not run
     - not run
     - not run
     - as S06
     - ``spares.rst``
