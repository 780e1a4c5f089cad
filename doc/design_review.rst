.. ==============================================================================
.. design_review.rst    Design review findings and their coverage
.. ==============================================================================

==================================
Gostyn-BMC Design Review Findings
==================================

1 Findings on the plan
======================

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below is a failing case that they
worked through, with the fix that the specification now carries and the test
or run that covers it. Test names are runs of the testbench (``+test=NAME``),
case names are its file cases (``+test=case +case=NAME``), and the runs of the
flow are those of the table of runs. Make targets are named as such. All are
listed in the Gostyn-BMC Verification Plan.

Every test named below passed on the RTL in the sign-off bench run
``signoff-tests``, or in its own make target where the table says so. The
last column gives where the finding is checked on the final netlist. The
sign-off's gate-level check (``gatesim``) runs each of the eleven bench runs
on the synthesized and the final netlist. It passed in the whole sign-off
runs R12, R14 and R15 on the bench of release 1.0, which has not changed
since R12. In R14 and R15 it passed for both revisions, with each of a
revision's 22 netlist runs started from four states of the flops (three
random seeds and all ones). RTL assertions are not part of a netlist,
which the sign-off's ``equiv`` and ``rtl`` checks hold to the RTL instead.

.. list-table:: Findings on the plan
   :header-rows: 1

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Final netlist
   * - R1
     - serious
     - A frame that starts n samples later turns the paired-bin ratio by 7n/8 turn, so random starts cancel the coefficients.
     - Captures start only on the combiner's sample-phase mark (see S1), which replaces the counter from reset.
     - ``phase``, ``workload``
     - ``gatesim``, the same runs
   * - R2
     - serious
     - The lane's accumulator writes fell at cycles 9 and 10, past the 9-cycle bound.
     - e·conj(u) done in cycle 6, writes in cycles 6 to 8, each sum straight to the write port.
     - RTL assertion in the lane (last write 8 cycles after the work-bank read), placed timing of run R03
     - sign-off ``slack`` of runs R14 and R15
   * - R3
     - serious
     - Accumulator words wrapped within an ordinary epoch, and masked pairs kept growing.
     - e saturates at 16 bits and products are shifted by 9, so 256 sets reach at most 2^30. Every word restarts each epoch (L1).
     - ``full_scale``, ``make bench-long`` (``+test=full_scale_256``)
     - ``gatesim`` runs ``full_scale``, and the 256-set epoch runs on the RTL only
   * - R4
     - serious
     - SRAM contents are unknown after reset, so the first coefficients are X.
     - 512-cycle initialization after core reset, local requests and frames wait for it.
     - ``reset_core``, ``reset_both``, ``make fourstate``
     - ``gatesim`` runs both, and ``make fourstate-final`` is the four-state run on the final netlist (R12, R14 and R15)
   * - R5
     - serious
     - Zero power divides by zero.
     - A pair with power 0 or below the floor keeps its coefficient.
     - ``silent``, ``masks``
     - ``gatesim``, the same runs
   * - R6
     - serious
     - A band reset in pass 1 tears a frame and takes a late acknowledge for a new frame.
     - The core abandons the set, and the band side waits until it sees both acknowledges low.
     - ``reset_band``, ``reset_both``
     - ``gatesim``, the same runs
   * - R7
     - serious
     - One pipe breaks the 2,200-cycle limit.
     - Two pipes are kept (first synthesis counts both).
     - run R02 (cell counts for one and two pipes), ``workload`` (2,084 cycles per set with two pipes, against the 2,200-cycle goal) and ``make bench-one-pipe`` (3,911 cycles per set with one pipe)
     - ``gatesim`` runs ``workload``
   * - R8
     - moderate
     - Bank by address bit 0 puts both operands of a pass-2 butterfly in one bank.
     - Bank is the parity of all eight bits.
     - RTL assertion in the pipes (the two reads of a butterfly in different banks)
     - none, the assertion is in the RTL only
   * - R9
     - moderate
     - Masked leading pairs delayed the first update past 14 cycles.
     - Every pair is read and sent (S2), so the first word is always 12 cycles after the marker.
     - ``masks``, ``phase``
     - ``gatesim``, the same runs
   * - R10
     - moderate
     - Port-1 address pins sit on the east and south sides, across from the read logic.
     - Channels of at least 60 µm east and west, address registers at the east pins.
     - run R03, trial global route with no overflow at the macro corners
     - sign-off ``routing`` and ``slack`` of runs R14 and R15
   * - R11
     - minor
     - One-pipe parking collided with the lane on the accumulator ports.
     - Copy during round 2's pass 1, region 1 pairs at four cycles.
     - the eleven runs of the one-pipe derivative (``make bench-one-pipe``, bench run ``signoff-one-pipe``), run R02 for its cell count
     - ``gatesim`` of the derivative ``bmc_one_pipe`` in run P03

2 Findings of the second review
===============================

A second reading of the plan gave five more cases.

.. list-table:: Findings of the second review
   :header-rows: 1

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Final netlist
   * - S1
     - serious
     - The modulo-8 count starts at the band reset, not at the combiner's phase, so a band reset alone can invert every coefficient.
     - ``band_mark`` input carries the combiner's phase, and captures start on it.
     - ``phase``, ``reset_band``
     - ``gatesim``, the same runs
   * - S2
     - serious
     - Frozen or masked pairs sent nothing, so the combiner alternated between two old coefficient sets.
     - Every epoch end sends all 96 coefficients and three delays, held ones flagged.
     - ``masks``
     - ``gatesim``, the same runs
   * - S3
     - serious
     - A core reset inside a ring packet loses the packet framing for good.
     - Header bit and length field in every word; data words outside a packet are dropped.
     - ``ring``, ``reset_core``
     - ``gatesim``, the same runs
   * - S4
     - moderate
     - Residual reads returned cleared or partial sums.
     - The updater copies each pair's sums before the next epoch overwrites them.
     - ``basic``, ``ring``
     - ``gatesim``, the same runs
   * - S5
     - moderate
     - A power floor of zero still divides by zero.
     - Power 0 holds the pair whatever the floor.
     - ``masks``
     - ``gatesim``, the same runs

3 Later findings
================

.. list-table:: Findings from the design work
   :header-rows: 1

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Final netlist
   * - L1
     - minor
     - Clearing 288 words at each epoch end costs three writes per pair and a pass over the masked pairs.
     - The first set of an epoch writes its terms instead of adding them, so no clear pass is needed.
     - ``basic``, ``config``
     - ``gatesim``, the same runs
   * - L2
     - minor
     - Saturating adds on the accumulator can never act, so their logic would be dead.
     - The bound of 2^30 is derived in the specification, and the adds are plain.
     - ``full_scale``
     - ``gatesim``, the same runs
   * - L3
     - moderate
     - Responses inserted between the words of a forwarded packet split it at the next node.
     - Responses leave only between packets, which the length field delimits.
     - ``ring``
     - ``gatesim``, the same runs
   * - L4
     - moderate
     - After a core reset the core restarts at half 0 while the band side keeps its alternation, so from then on each frame in the other half waits for the next frame, and sets are taken out of capture order until a band reset.
     - The core takes the ready half whose frame-ready it saw rise first. Taking the only ready half was not enough, because with continuous input both halves are full at every set boundary. When both rise together at a release, half 0 goes first, so at most the first two sets after a core reset are swapped. A configuration write held during initialization applies to the first epoch, because the first set waits 32 cycles after initialization.
     - ``reset_core``
     - ``gatesim``, the same runs
   * - L5
     - serious
     - In the test modes the resets bypass their synchronizers, and each had a 10 ns bound from its pin on top of a 10 ns input budget, so recovery failed by 9 ns at ss. ``rst_band_n`` also reached the core flops that follow a band reset, a path between the two test clocks.
     - In test mode the core flops take ``rst_core_n`` in place of the band reset, and both resets are timed like other inputs, with recovery and removal against their budgets.
     - sign-off ``slack`` in ``shift`` and ``capture``
     - layout runs R14 and R15 alone, since the bench holds ``test_mode`` low
   * - L6
     - moderate
     - Global placement pulled SRAM read registers up to 100 um from their data pins, and after routing three ``dout1`` pins drove up to 69 fF against the macro's 27.6 fF.
     - Each read register is moved to its data pin, off the macro edge, before repair at placement.
     - sign-off ``electrical``
     - layout runs R14 and R15
   * - L7
     - moderate
     - The write-data pins of ``u_acc`` face the south edge and the logic lies to the north, and the channel between ``u_work10`` and ``u_work11`` carries most traffic between the centre and the north edge. Nets there were routed about twice their length, mostly on met1 and met2, and after the routed repair three pins stayed over the slew limit and one register clock pin reached 470 ps at tt.
     - The repair on the routed wires buffers a net beside the SRAM pin that it reaches, buffers a read-data pin over its load limit, and splits a register clock leaf that is over 0.2 ns at ss, then repairs hold in each mode. Global routing holds back no met4, which gives the channel one more met4 track a gcell and shortened the detours there at global route (runs GR1 and GR10). The floorplan is unchanged.
     - sign-off ``electrical`` and ``clocks`` on the routed runs R09 and R10, and the record Runs GR1 to GR22: Layers of the Long Nets at Global Route
     - layout runs R14 and R15

4 Review of the one-pipe derivative
===================================

The plan of the one-pipe derivative ``bmc_one_pipe`` was read once after
release 1.0 by a reader who had the requirements, the plan, the limits and
the released repository. Its findings are listed below with their fixes and
the test or run that covers each.

.. list-table:: Findings on the one-pipe derivative
   :header-rows: 1

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Final netlist
   * - D1
     - serious
     - Four macro columns as in the base leave 278 µm for five channels in the derivative's 2,807 µm core, 55.6 µm each against 60 µm.
     - The snapshot buffers form a block of two columns toward the north of the west edge, with the accumulator below the inner column, so the columns are 683.1, 683.1, 479.78 and 479.78 µm wide with 90 to 120 µm channels (Gostyn-BMC Block Specification, section 6.5).
     - the floorplan check of the derivative, in CI at global placement and with its self-test case ``floorplan-one-pipe``; the floorplan report and the global route of run P01 (no overflow)
     - layout runs P01 and P03 (release run R16)
   * - D2
     - serious
     - The testbench waited a fixed number of cycles that assumed about 2,400 cycles a set, so only ``workload`` ran on the one-pipe build, and the reset tests did not.
     - Every set-dependent wait follows ``+set_cycles``, and waits after a frame's acknowledge count from ``+sweep_first``. The derivative's runs set both.
     - the eleven runs on both builds (bench runs ``signoff-base-after`` and ``signoff-one-pipe``), with the base's mutant score and coverage unchanged (Gostyn-BMC Verification Plan)
     - ``gatesim`` of every level in release run R16 (runs R16, E06 and P03)
   * - D3
     - moderate
     - The derivative's limits held no outline, so nothing fixed its die.
     - The outline of the first floorplan from the frozen RTL is a goal on ``die_area_um2`` in the derivative's configuration, 5,021,000 to 5,022,000 µm².
     - floorplan report of run P01, and sign-off ``goals`` of the derivative
     - run P03 (release run R16), 5,021,488.5 µm²
   * - D4
     - moderate
     - Stage scripts that gain a case for the derivative are inputs of the base's stages, so the released revisions are rebuilt without a check that their results stay.
     - One set of scripts reads ``LEVEL``. The release run compares both released revisions' final DEFs and sign-off figures with run R15.
     - the comparison in the record of runs R16, E06 and P03: both final DEFs equal to R15's, and of the base's 98 sign-off figures only the bench's simulation time differs
     - runs R16 and E06


5 Review of the 90 MHz speed grade
==================================

The plan of the speed grade ``bmc_90`` (the Gostyn-BMC Architecture, section
13) carried three findings. Each is listed below with its fix and the test or
run that covers it.

.. list-table:: Findings on the speed grade
   :header-rows: 1

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Final netlist
   * - S1
     - serious
     - The plan offered cycle slack that the interface does not allow: a register in the updater's step path moves stream word 0 to E + 13, and one before the accumulator write breaks the lane's 9 cycles.
     - The stream cycles and the lane's 9 cycles are fixed. The changes use cycle slack only in the delay fit's CORDIC, two cycles an iteration with regions 0 and 1 taking their delay 30 cycles after the start; the lane's change is a copy of a select within its cycle (Gostyn-BMC Block Specification, section 7.2).
     - the locked bench's eleven runs on the speed grade's RTL at 11.111 ns, whose stream checks hold word 0 at E + 12 and every delay word at E + 336 + 3r (bench run ``signoff-90-bench``: all passed, 2,084 cycles a set); the path reports of the speed grade's layout runs
     - ``gatesim`` of the speed grade's sign-off in release run G14: passed
   * - S2
     - serious
     - A larger netlist in the base's die breaks the 45% starting-utilization rule.
     - The outline follows the base rule from the speed grade's own synthesized netlist, mapped against 11.111 ns with both changes in, fixed at its first floorplan (run G02), derived in the Gostyn-BMC Block Specification, section 7.4, and held as a goal on ``die_area_um2``, 6,053,000 to 6,054,500 µm².
     - floorplan report of run G02 (44.97% starting utilization), the utilization check of the speed grade's own checks, sign-off ``goals``
     - the speed grade's sign-off in release run G14: ``goals`` and the utilization check passed
   * - S3
     - serious
     - A parameter that chooses new logic with a generate block around released statements renames the released flops, so the base's netlist and DEF would differ from release 1.1's.
     - Every released statement stays in its scope; new registers lie in new generate scopes, and new statements in branches of a constant condition that elaborate to nothing at the default (Gostyn-BMC Block Specification, section 7.3).
     - comparison of the synthesized netlists at the first RTL change: ``bmc``'s and ``bmc_one_pipe``'s byte-equal to release 1.1's (record of run G01); the release run's comparison of the released levels' final DEFs
     - release run of release 1.2: the final DEFs of ``bmc`` (R17), ``bmc_eco`` (E07) and ``bmc_one_pipe`` (P04) equal release 1.1's

6 Review of the spare cells and the metal-only revision
=======================================================

The plan of the spare cells and the metal-only revision ``bmc_metal`` (the
Gostyn-BMC Architecture, section 14) carried five findings. Each is listed
below with its fix and the test or run that covers it.

.. list-table:: Findings on the spare cells and the metal-only revision
   :header-rows: 1

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Final netlist
   * - M1
     - serious
     - The held flag of the delay word had two definitions, one counting only the words that a region sends, so the RTL, the model, the bench and the combiner could each read it differently.
     - Every epoch end sends all 96 coefficient words and the three delay words. The flag is defined once, as "no pair of the region was stepped", which is when all 32 of its coefficient words in the same stream carry bit 39 (Gostyn-BMC Interface Specification, section 10).
     - the revision's bench (run M-bench-1): every delay word's flag is checked against its region's 32 words in all twelve runs, and the run ``held`` plays a region half masked and half below the floor, a fully masked region, a region with one stepped pair, freeze set and cleared, the ``ID`` read and a core and a band reset in mid-stream
     - not yet run: the revision's sign-off, whose ``gatesim`` runs the same bench on its final netlist
   * - M2
     - serious
     - An incremental detailed route on the routed base moves neighbouring nets and clock wires, which the tree's frozen check does not compare.
     - The ECO routes only the nets whose connections change, with every other net held as special wiring in a scratch session read from DEF, and splices the new wires into the connected DEF. A held net is released only where a new wire cannot clear it. The revision's limits bound ``nets_rerouted``.
     - the revision's sign-off: ``frozen`` with ``nets_rerouted``, and insertion delay at every corner and mode (own check); trial M00 on run S04's routed base routed 141 nets with every other net held
     - not yet run: the revision's sign-off
   * - M3
     - serious
     - 2% of the cell area cannot give a cluster within 150 µm of every cell, and spares of the smallest drive would drive long nets near the slew limit.
     - The clusters cover every point of the rows within 143 µm, on a grid fitted to the core and with clusters added along the macros, 135 clusters of drive-2 gates, with larger clusters beside the control logic (Gostyn-BMC Block Specification, section 8.1).
     - the floorplan check's spare items (count, reach, keep-outs, clock leaves, resets, chains) on the placed and the tree databases of run S04: passed; its self-test case ``spares``: passed; the revision's slew at ss in its sign-off
     - not yet run: the floorplan check on the base's final database (``make check-floorplan-final``)
   * - M4
     - serious
     - An own GDS comparison would repeat the command's frozen checks.
     - The revision's ``[frozen]`` table keeps ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline`` and holds ``met5`` and ``via4``. No own script repeats them.
     - the revision's sign-off: ``frozen``
     - not yet run: the revision's sign-off
   * - M5
     - serious
     - A model changed in place behind an option would put a model other than the released one under the released levels' benches.
     - The model change is a patch in ``eco/`` with the RTL, bench and case changes, applied by make to a copy. ``rtl/``, ``model/``, ``tb/`` and ``tests/cases`` stay as released.
     - ``make metal-model`` (the patched model's check and cases): passed; the released levels' benches on the released model in CI
     - not yet run: the release run's comparison of the released levels with release 1.2
