.. ==============================================================================
.. reset-sync.rst    Runs R18 to R19: every level on the mended RTL
.. ==============================================================================

================================================
Runs R18 and R19: Every Level on the Mended RTL
================================================

1. The mend and its tests
=========================

Commit e5733f2 mends two faults of the RTL that every level shares. The
sequencer stepped the ``STATUS`` set count two cycles after the epoch count
and bit 1, and the core's copy of the band reset was a ``bmc_reset_sync``
whose two stages ``rst_band_n`` cleared asynchronously, so its assertion
reached the sequencer at any point of a ``clk_core`` cycle. The sequencer
now drives ``set_done`` from the event that steps the other two fields, and
``u_band_reset_core`` is a ``bmc_sync`` of ``clk_core`` that takes
``rst_band_n`` as data and is cleared by the core reset alone.

Each fault has a check that fails on the RTL of commit c3491dc and passes on
the mended RTL. The bench runs were built outside the sign-off by the
Makefile's bench recipe, and the reset-path check read each RTL's
synthesized netlist.

.. list-table:: Checks on the RTL before and after the mend
   :header-rows: 1
   :widths: 18 41 41

   * - Check
     - c3491dc
     - e5733f2 and later
   * - Bench run ``ring``, ``STATUS`` read back to back over every set end of ten epochs
     - ``STATUS read taken in cycle 32003 gave 000c0403: 12 sets, 4 epochs and bit 1 at 1 are
       no state of epochs of three sets``
     - pass
   * - Bench run ``reset_band``, band reset swept over an epoch end
     - ``STATUS 00353601 after a band reset 0.20 core cycles after the coef_epoch edge, 00363601
       expected after 54 epoch streams``
     - pass: the epoch completed with the reset up to 1.80 core cycles ahead of the edge that
       starts its ``coef_epoch`` cycle and was abandoned from 2.20 ahead
   * - ``make check-reset-paths``
     - ``RESET PATHS FAIL``: ``rst_band_n`` reaches ``u_band_reset_core.stage1/RESET_B`` and
       ``stage2/RESET_B``
     - ``RESET PATHS PASS`` on every level; base: 373 asynchronous pins, 52 cleared by
       ``u_band_reset_core.q``, worst recovery +7.857 ns and removal +1.803 ns at ss

The ``reset_band`` run holds the outcome to the second ``clk_core`` edge
after the assertion since commit b2b1ded. With a third synchronizer stage in
a scratch copy of the RTL it stops at ``epoch completed after a band reset
2.79 core cycles ahead of its coef_epoch edge``.

2. Run R18: the first layout and its sign-off
=============================================

Run R18 built the base from a clean clone of commit 9767f44, with an empty
build folder, on 7 threads, from the RTL to GDS in 3,848 s of stage time, of
which routing took 1,552 s and the routed repair 1,026 s in three rounds, the
third of which changed nothing (one slew violation left, at a port). The
speed grade and the derivative were built beside it on 4 threads each, and
the ECO stage made run E08 from R18's routed base. Their sign-off was not
run, for the causes below.

The sign-off of R18 (``signoff run signoff/bmc.toml -j 4 --record``) ended
in SIGNOFF FAIL with 27 checks passed and two failed:

.. code-block:: text

   FAIL  slack        66 of 72 items passed, 555 s
           fail setup/shift/ss_100C_1v60: -4.1106 ns (at least 0), rst_band_n to u_band_reset_core.stage1/D
           fail setup/capture/ss_100C_1v60: -4.1106 ns (at least 0), rst_band_n to u_band_reset_core.stage1/D
   FAIL  drc          3 of 4 items passed, 1774 s
           fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (949.06, 607.79) in bmc
   SIGNOFF FAIL bmc (not signed off): 27 passed; failed: drc, slack

The slack items failed at every corner of both test modes (−2.200 ns at tt,
−1.421 ns at ff). Since e5733f2 ``rst_band_n`` reaches the first stage of
``u_band_reset_core`` as data in every mode, and in the test modes that
stage still captures the pin. The test-mode SDCs time ``rst_band_n`` as an
input of ``clk_band`` with a 10 ns budget, a quarter of the 40 ns test
period, and the path then fell under the 10 ns bound between the clocks,
which the budget had already used up:

.. code-block:: text

                             10.0000   12.3989 v input external delay
     1   43.9924    0.2056    0.1889   12.5878 v rst_band_n (in)
     4   45.7046    0.1262    0.4049   12.9926 v input136/X (sky130_fd_sc_hd__buf_4)
    12  116.8312    0.1838    0.3896   13.3822 v place12149/X (sky130_fd_sc_hd__buf_6)
                    0.1864    0.0183   13.4005 v u_band_reset_core.stage1/D (sky130_fd_sc_hd__sdfrtp_1)
                             10.0000   10.0000   max_delay
                                       -4.1106   slack (VIOLATED)

Commit 09ac456 first bounded that path in the test-mode SDCs at the port
budget plus the crossing's 10 ns, as the functional SDC bounds the reset
ports, and on R18's routed database it then read +5.89 ns at ss in
``shift``. The early sign-off of CI rejected that bound, since the
specification limits every ``set_max_delay`` to 10 ns:

.. code-block:: text

   FAIL  sdc          31 of 33 items passed, 56 s
           fail limits/shift: set_max_delay: 20 (at most 10)
           fail limits/capture: set_max_delay: 20 (at most 10)

Commit a3ff8a1 reverts it and mends the RTL instead: in test mode the
synchronizer takes ``rst_core_n`` as data, so ``rst_band_n`` reaches no core
flop there, as before e5733f2, and the test modes, which bypass the
synchronizer's output, time its input as a ``clk_core`` input. The
functional mode is unchanged, and ``make check-reset-paths`` passed on the
new netlist (52 pins cleared by ``u_band_reset_core.q``, worst recovery
+2.601 ns and removal +5.400 ns at ss with ideal clocks).

The DRC marker lay where a mirrored ``and2_0`` (``_47745_``) abutted a
``buf_1`` (``place8981``) on the step of its NPC layer, the case that the
speed grade met in run G02. The released levels had kept the padding of
``conb_1`` alone so that their databases stayed as signed off. Every level is
now laid out again, so commit fd8ccfa pads ``and2_0`` at every level. Both
changes reach every stage, so each level was built again from synthesis.

Every other check of R18's sign-off passed, among them equivalence,
crossings (10 of 10), LVS, antennas, power, IR drop and the mutants, and so
did every own check of the base, the self-test's nine cases among them.
Setup in ``func`` read +1.116 ns at ss and hold +0.084 ns at ff.

3. Runs R19, P06 and G16: the routed repair
============================================

Runs R19 (base, 6 threads), G16 (speed grade, 5 threads) and P06
(derivative, 4 threads) were built side by side from synthesis in a clone of
commit a3ff8a1. All three routed with no overflow and no router violation
(R19 in 2,299 s). Two of them then stopped in the routed repair's first
round.

R19 stopped with signal 11 in the round's antenna pass, which followed the
round's own edits (seven long legs split, one SRAM data pin buffered, five
clock pads moved and six clock pins split) in the same OpenROAD process. A
second start from the same routed database stopped at the same point:

.. code-block:: text

   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...)
    4# grt::RepairAntennas::insertDiode(odb::dbNet*, odb::dbMTerm*, odb::dbITerm*, int, ...)
    5# grt::RepairAntennas::repairAntennas(odb::dbMTerm*)

The speed grade had met the same stop at a second antenna pass in one
process (runs G07 to G09). Commit e7f1a07 moves the antenna pass of the base
and the derivative to the start of the next round, in a fresh process
before any edit, and routes a round's edits without one. Each level now
takes up to six rounds.

P06 stopped in the router of its first round, at a pin of a net that the
round had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_regs.set_count\[11\]/RESET_B does not have access point

The error that reaches the script carries only its code, so commit 1fffe79
routes again every net of the cells beside a changed cell when the router
stops with DRT-1231, and runs the router once more. In P06 that took 690
nets, and the router then finished.

G16 passed its routed repair in three rounds, the third clean, at commit
a3ff8a1. The later commits leave the speed grade's repair as it was, but
for the DRT-1231 retry, which it did not need.

R19 then took its routed repair again from its routed database, in a clone
of commit e7f1a07 on 8 threads, with the antenna pass moved to the start of
the next round. The second round stopped in the same place, before any
edit, and again with the macro pins buffered first (b7f90d8) and with one
iteration of ``repair_antennas`` (f9ea578), although OpenROAD warns at every
call that it should make one on detailed routes (GRT-0121). This is the stop
that had made the ECO stage place its own diodes. Commit ba6316e moves the
ECO's diode procedures into ``flow/eco.tcl``, and the routed repair of the
base and the derivative places a diode beside each violating gate, up to
three passes after a round's edits. The speed grade keeps
``repair_antennas``. R19 and P06 then took their routed repair once more, in
a clone of commit ba6316e, on 8 and 5 threads.

4. Sign-off
===========

G16 reached its GDS in 5,019 s of stage time, of which routing took 2,846 s
and the routed repair 968 s in three rounds, the third clean. Its sign-off
(``signoff run signoff/bmc_90.toml -j 4 --record``) passed, and every own
check of the speed grade passed after it:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 718 s
   PASS  drc          3 of 3 items passed, 1916 s
   PASS  mutants      2 of 2 items passed, 1986 s
   SIGNOFF PASS bmc_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

R19's routed repair at commit ba6316e took 1,037 s in four rounds, the
fourth clean, and placed its own diodes without a stop (five in round 1).
Its sign-off (``signoff run signoff/bmc.toml -j 4 --record``) failed two
checks by small margins:

.. code-block:: text

   FAIL  slack        69 of 72 items passed, 764 s
           fail hold/func/ff_n40C_1v95: -0.003959 ns (at least 0), scan_in[5] to u_ring.ring_out_data[19]/SCD
   FAIL  clocks       23 of 24 items passed, 1019 s
           fail port_skew/func/ss_100C_1v60/clk_core: 0.57128 ns (at most 0.5), u_ring.in_skid_data[17]/CLK at 2.289, mean 2.86; 63 of 202 port registers over
   SIGNOFF FAIL bmc (not signed off): 27 passed; failed: slack, clocks

The ring's input registers hang on ``clk_core_branch_65``, whose leaf in
R19 passes a buffer that the first round's clock-pin split added
(``leaf_1_513565``), after the round had moved five clock pads of that
branch to the middle of their legs. Whether the tree stage or these moves
left the ring's registers 0.57 ns early was not traced, and no repair of
either miss was run. Both stand in ``signoff/pending``. Every other check
passed, DRC and LVS among them. Every own check of the base passed after
it: the scan shift through eight chains, the insertion delay of every sink
(clk_core 3.345 ns largest and 3.001 ns mean at ss in ``func``, clk_band
2.675 and 2.374 ns), the utilization (46.91% final, 47.89% with taps), the
floorplan check, both four-state runs, the reset-path check, the self-test
of nine cases and the largest output slew (0.483 ns at ``coef_data[46]``).

.. list-table:: Runs R18, R19 and G16 against release 1.2
   :header-rows: 1

   * - Figure
     - R17 (release 1.2)
     - R18
     - R19
     - G16 (G14 in release 1.2)
   * - Setup, func at ss
     - +0.835 ns
     - +1.116 ns
     - +0.715 ns
     - +0.124 ns (+0.102 ns)
   * - Hold at ff
     - +0.077 ns
     - +0.084 ns
     - −0.004 ns
     - +0.026 ns (+0.072 ns), an SRAM data pin, estimate
   * - Port-register skew, clk_core at ss
     - 0.217 ns
     - 0.256 ns
     - 0.571 ns
     - 0.211 ns (0.169 ns)
   * - Cells placed with diodes
     - 41,944
     - 41,705
     - 42,136
     - 42,385 (42,432)
   * - Power at tt, of which SRAMs (estimate)
     - 124.9 and 88.0 mW
     - 124.9 and 88.0 mW
     - 125.8 and 88.0 mW
     - 138.3 and 93.4 mW (137.6 and 93.4 mW)
   * - Static IR drop
     - 0.36%
     - 0.36%
     - 0.36%
     - 0.39% (0.39%)

P06 took its routed repair again at commit ba6316e on 5 threads. Its first
round stopped at the same pin, routed again the 690 nets beside its changed
cells and finished after 2,554 s, with 28 and then 3 diodes of its own. Its
second round stopped at ``u_regs.set_count[11]/RESET_B`` once more, and the
router began again on the 249 nets beside that round's 44 at 19,896
violations. The run was stopped there, unfinished, so that the other
levels' sign-off could end before the work landed, and P06 has no GDS or
sign-off. Why the router loses the access point of that one pin after every
round's edits was not traced; its cell is not among the changed cells.

The ECO stage made E09 from R19's routed base in 1,029 s of stage time at
commit ba6316e. Its sign-off failed on the base's two misses, which its
``[frozen]`` table keeps, and passed every other check:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 564 s
   FAIL  slack        69 of 72 items passed, 764 s
           fail hold/func/ff_n40C_1v95: -0.003903 ns (at least 0), scan_in[5] to u_ring.ring_out_data[19]/SCD
   FAIL  clocks       23 of 24 items passed, 960 s
           fail port_skew/func/ss_100C_1v60/clk_core: 0.5717 ns (at most 0.5), u_ring.in_skid_data[17]/CLK at 2.289, mean 2.861
   SIGNOFF FAIL bmc_eco (not signed off): 28 passed; failed: slack, clocks

Its equivalence with the base passed, and the sign-off counted 248 ECO
cells (166 added and 82 moved, 397 nets routed again), against the
specification's 1,000. Every own check of the revision passed, its
self-test's two cases among them.
