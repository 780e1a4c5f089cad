.. ==============================================================================
.. verification.rst    Gostyn-BMC verification plan
.. ==============================================================================

=============================
Gostyn-BMC Verification Plan
=============================

1 Testbench
===========

The top-level testbench ``bmc_tb`` (``tb/bmc_tb.sv``) holds one instance
``dut`` of ``bmc`` with its default parameters and checks it through its ports
alone. The same bench checks the base block (``PIPES`` = 2) and the one-pipe
derivative (``PIPES`` = 1), each signed off as a level of its own. It is written from the Gostyn-BMC Block Specification and runs under
Verilator 5 with ``--binary --timing`` from the project root. A run is chosen
with ``+test=NAME``, and the sign-off appends ``+period_ns`` for the core
clock. The last line of a run is ``BENCH PASS`` or ``BENCH FAIL`` with the
reason, the core and band cycle and the time.

``clk_core`` runs at ``+period_ns`` (13.333 ns) and ``clk_band`` at 10 ns,
started 3.71 ns later so that the two edges drift against each other.
``scan_en`` and ``scan_in`` are held at 0, and ``test_mode`` is held at 0
but for the last core reset of ``reset_core``. Every input is
driven on the falling edge of its clock. Outputs and handshakes are judged at
a strobe 50 ps ahead of each rising edge, where they hold the values that the
edge samples, and a transfer is counted when valid and ready are both high at
that strobe. Resets are started clear of the strobes, so a reset that falls
before an edge also takes effect before the transfer it would have cut.

The bench carries its own bit-accurate reference of the block
(``tb/bmc_tb_reference.sv``), written from the specification's window, FFT,
lane, updater and delay fit. Every file-case run first checks that this
reference reproduces the case's stream word for word, so the reference and
the Python model are seen to agree before the block is judged. With an epoch
length of one set, the stream of an epoch then names the frame that was
taken, and the bench searches the sample cycles that it played for that frame
among the starts that the capture rules allow (section 4). This lets a run
reset the block at any point and still check the following epochs exactly.

Every wait that depends on the set period follows ``+set_cycles``, the core
cycles that the bench allows a set (2,400 by default). A gap between bursts
lasts that long, so that the set before has ended when the next burst comes,
and the timeouts, quiet periods and watchdogs are scaled from their values at
2,400 cycles. Waits that must end after a frame's acknowledge are placed from
``+sweep_first``, the start of the sweep window around the acknowledge
(section 4).

The bench has a watchdog per run, writes no file, uses no DPI and does not
reach inside ``dut``. Its random numbers come from its own generator, seeded
by ``+seed``, so a run repeats whatever the simulator does with
``$urandom``.

2 Checks in every run
=====================

The monitors below run from the first reset to the end of every run, so each
run checks them on whatever traffic it makes.

.. table:: Checks made in every run

   ==========================  ================================================
   Interface                   Check
   ==========================  ================================================
   Coefficient stream          ``coef_epoch`` is a single-cycle pulse. After it,
                               the word of pair p comes exactly 12 + 3p cycles
                               later and the delay word of region r 336 + 3r
                               cycles later, all 99 of them, and ``coef_valid``
                               is low in every other cycle while ``coef_data``
                               holds its value. Pair and region fields run in
                               order, and the epoch field counts the epochs
                               since the last core reset from 0. A held word
                               carries the coefficient that the previous
                               stream sent for its pair (1 + j0 after a core
                               reset). Each delay word equals the delay fit of
                               the 32 coefficients of its region in the same
                               stream.
   Ring output                 Every word is either the next word of a
                               forwarded packet, unchanged and in order, or a
                               word of a response. Stray data words and packets
                               for this node never appear. A response follows a
                               valid request of this node and has the request's
                               source as destination, source 5, the request's
                               tag and address, and opcode 2 with two data
                               words or opcode 3 with none. It starts only
                               between forwarded packets, where a header that
                               cut a packet short also counts as its end, and
                               its words are contiguous. Data words of a
                               response have bits 31 to 16 low.
   Ring input                  No valid local request is taken while a
                               response waits.
   Registers                   Reads of ``ID``, the writable registers and
                               unmapped addresses return the value that the
                               bench's own copy of the register map gives,
                               with unused bits low.
   Core reset                  While ``rst_core_n`` is low, ``coef_valid``,
                               ``coef_epoch`` and ``ring_out_valid`` are low.
                               ``ring_in_ready`` is low during the reset and in
                               the first 512 cycles after its release, so no
                               word is taken before initialization ends.
   Snapshot buffers            A half is never read on port 1 while a capture
                               writes it, from the write of its word 0 to that
                               of word 255, also when a band reset cuts the
                               capture. The bench's model of the 512-word SRAM
                               makes this check on the macros whose ports run
                               on different clocks, which are the snapshot
                               buffers alone, since the ports do not show them.
   ==========================  ================================================

3 Runs
======

The sign-off runs the eleven entries below, listed with their plusargs. Run
times are wall seconds of the bench runs on the RTL of commit 610f896, with
two pipes in the sign-off run ``signoff-bench-interlock`` (``make bench``)
and with one in ``signoff-one-pipe-interlock`` (``make bench-one-pipe``), on
a shared machine, as Verilator's report at the end of each run gives them.
The sign-off counts 13.5 s and 28.2 s of simulation for the eleven runs,
against the 40 s that each design description allows.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 22 54 10 7 7

   * - Plusargs
     - Stimulus and checks
     - Findings
     - Two pipes (s)
     - One pipe (s)
   * - ``+test=workload``
     - Every band cycle a sample cycle, from the periodic stimulus of case ``workload``, step as in
       the case and an epoch length of one set. Each of ten epochs must equal the reference for one
       of the 32 mark-aligned frames of the stimulus, and epochs 2 on must lie within the case's
       tolerance of ``target.hex``. Prints ``FIGURE frame_set_cycles``, the longest interval between
       ``coef_epoch`` pulses after the first two sets. Five more epochs follow under the same
       stimulus, and after the stream of each of the first four the run writes a new freeze bit,
       step and ``MASK1``. The next set has then already started, so each write applies to the
       epoch after next, and every epoch must equal the reference with the settings of its own
       start. After the stimulus stops, the run waits at least 7,000 cycles, and twice the set period
       and 1,000 more when that is longer, so that the frames still held give their epochs. It ends
       with every ``COEF`` and residual register and ``STATUS`` read against the reference.
     - R1, R7, S1
     - 0.6
     - 0.8
   * - ``+test=case +case=basic``
     - Gapped bursts of the case's sets with its configuration, written while idle or during the
       epoch before as the case says, and read back at once. ``STATUS`` before each set against
       the reference. Every stream word, ``ID`` to ``STATUS`` against ``registers.hex``, and all
       384 residual and ``COEF`` reads against ``residual.hex``.
     - S4, L1
     - 0.2
     - 0.8
   * - ``+test=case +case=masks``
     - As ``basic``, with masked leading pairs, freeze, a power floor at the median power, and floor
       0 with a silent band.
     - R5, R9, S2, S5
     - 0.2
     - 0.5
   * - ``+test=case +case=config``
     - As ``basic``, with epoch lengths and steps changed while idle and within the epoch before,
       unused bits, and writes to ``ID`` and an unmapped word.
     - L1
     - 0.3
     - 0.8
   * - ``+test=case +case=full_scale``
     - As ``basic``, with full-scale square tones where l = −u, so that e saturates.
     - R3, L2
     - 0.3
     - 1.1
   * - ``+test=case +case=silent``
     - As ``basic``, with bands 1 to 3 silent for two epochs, every pair held and unchanged.
     - R5
     - 0.3
     - 0.9
   * - ``+test=phase``
     - Continuous stimulus of case ``phase`` (one tone per region with known gain and phase), epochs
       of eight sets whose frames start wherever a half frees. The combiner's count is five samples
       ahead of the first sample after the band reset. Pairs 0 to 3 are masked and must be held
       while the first word still comes 12 cycles after the marker. Epochs 2 to 4 must lie within
       the tolerance of ``target.hex``.
     - R1, S1, R9
     - 1.0
     - 3.0
   * - ``+test=ring``
     - Register map, writes to read-only and unmapped words, a write cut after its first data word,
       packets for the node with a wrong opcode or length, and three requests held behind a stopped
       output. Then 400 random packets (forwarded, local, malformed, stray words, cut short) with
       random input gaps and back-pressure. Then ten epochs of three sets, each burst offered once
       the set before last has completed, with ``STATUS`` read back to back. Every read must give s
       sets and e epochs with s = 3e + r, r from 0 to 2 and bit 1 set exactly when r is not 0, and
       neither count may fall. From the third epoch on the reads restart one cycle later in each
       epoch, so that some read is taken in every cycle from 12 before to 12 after the end of
       each of the three sets of an epoch, which the run checks. Every epoch is compared with the
       reference. Last, three epochs during which ``COEF`` and residual reads run from pass 8
       through the update.
     - S3, L3
     - 0.9
     - 2.3
   * - ``+test=reset_core``
     - Core resets at 40 ns. A local header and stray words in the first cycle after release. A
       reset in mid-epoch that cuts a write and a forwarded packet, followed by the reset values of
       every register, ``COEF`` and residual, and an exact epoch of two sets. A reset in pass 1 of a
       waiting frame with the reset epoch length, after which that frame and seven more sets, the
       first in the first cycle after release, form one exact epoch. The handshake sweep and two
       resets in mid-set under continuous frames (section 4). A forwarded packet and a local
       read in the first cycle after release must wait for the end of initialization and then
       pass. Last, ``ring_in_ready`` must rise at the 515th ``clk_core`` edge after a release,
       and at the 513th after a release in test mode.
     - R4, S3, L4
     - 3.3
     - 6.7
   * - ``+test=reset_band``
     - Band resets at 30 ns. A reset in mid-burst while the ring reads registers, a reset during an
       epoch-end stream, which must complete, and the handshake sweep, with a burst and a read of
       ``ID`` in the first cycle after release at every fourth point. Then eight resets in pass 1
       of a frame in half 0 and the sweep over the end of an epoch (sections 4.1 and 4.2).
     - R6, S1
     - 3.1
     - 7.9
   * - ``+test=reset_both``
     - Three random histories (bursts of random length and spacing, junk and stray marks between
       them, random step, floor, masks and freeze, forwarded packets), each ended by both resets
       together in mid-traffic, by the core reset alone once the last frame was taken, or by the
       band reset alone anywhere, and followed by reset values and exact epochs. Then the handshake
       sweep with both resets.
     - R4, R6
     - 3.4
     - 4.2

The 256-set epoch of case ``full_scale_256`` takes about 9 ms of simulated
time and is not one of the sign-off runs. It runs as ``+test=full_scale_256``
(the file-case run on that case) from ``make bench-long``, which passed at
this revision in 9.6 s of simulation after a 46 s build on four threads, on
the base block only.

The one-pipe derivative runs the same eleven entries from its own design
description, which adds ``+set_cycles=4800`` to each of them and
``+sweep_first=2147 +sweep_last=2165`` to the three reset runs. The
Gostyn-BMC Block Specification, section 4.1, gives its set period as about
3,900 cycles against a limit of 4,400. The bench allows it 4,800 cycles, as it
allows the base 2,400 against a limit of 2,200. With one pipe a half is
acknowledged after round 2's pass 1, which comes later in the set by the
length of round 1: 256 cycles of pass 1, 3 idle, 1,536 of passes 2 to 7 and
96 of region 0's pass 8, or 1,891 in all. The window of 256 to 274 cycles
therefore moves to 2,147 to 2,165. A debug copy of the bench that read the
sequencer's acknowledge, which is not one of the bench runs, saw it 2,154 or
2,155 cycles after the last sample of a frame that was taken at once.

The derivative's design description names the top level
``build/bmc_one_pipe/rtl/bmc.sv``, which the Makefile writes from the RTL
with the default of ``PIPES`` set to 1, because the bench may not override a
parameter. The Makefile stops unless the copy differs from the RTL in that
line alone. ``make bench-one-pipe`` writes the file and runs the design check
and every bench run of the derivative through the sign-off. Every epoch must
match the reference exactly, so region 1, whose lower bins wait in the
accumulator between the two rounds, covers review finding R11. In the run
``signoff-one-pipe`` all eleven runs passed, and ``workload`` printed
``FIGURE frame_set_cycles 3911``.

In a trial run of the bench on the derivative before that run, ``reset_both``
failed in its third random history. The run had written new settings after a
band reset while the stream that the reset let through was still arriving,
so the search matched that stream with the new step. The run now waits until
such a stream has been matched before it writes.

The table below gives the bad inputs that the derivative's runs were seen to
fail on. Each was run through the sign-off in a copy of the project. The R11
collision is this revision with that line changed (run ``signoff-bad-r11``),
and the fixed waits are the bench and design description of the revision
before ``+set_cycles`` (run ``signoff-bad-d2``).

.. list-table:: One-pipe runs on bad inputs
   :header-rows: 1
   :widths: 34 66

   * - Bad input
     - Lines printed
   * - The sequencer's copy of band 1's bins moved from round 2's pass 1 to
       round 1's pass 1, the collision of finding R11.
     - All eleven runs failed. ``workload`` and ``phase`` stopped at
       ``%Error: bmc_store.sv:69: Assertion failed in bmc_tb.dut.u_store``,
       the store's check that the lane and the updater never write the
       accumulator in the same cycle. The file cases stopped at a stream word,
       for example ``case basic: epoch 0 stream word 32 is 20001fea0000,
       expected 200037edf057``.
   * - The bench's waits fixed for about 2,400 cycles a set, finding D2.
     - ``workload``, ``masks``, ``silent`` and ``ring`` passed. ``basic``, ``config`` and
       ``full_scale`` stopped at ``STATUS before set 1: read 008 gave 00000001, expected
       00010003``, ``phase`` at ``3 epoch streams seen, 5 expected within 96000 cycles``,
       ``reset_core`` at ``0 epoch streams seen, 1 expected within 4000 cycles``, ``reset_band``
       at ``3 epochs after a band reset in mid-burst, at least 4 expected`` and ``reset_both`` at
       ``sweep point 0: 0 epochs after both resets, 1 expected``.

Further plusargs serve debugging: ``+verbose`` prints ring transfers, epochs
and the frame that each epoch was matched to, ``+watchdog_us`` changes the
watchdog, and ``+sweep_first``, ``+sweep_last`` and ``+sweep_step`` move the
sweep's window around the acknowledge. ``+snapshot_margins`` makes the
snapshot model print each new closest approach of a half's last read to the
first write of the next capture into it.

4 Resets and the frame handshake
================================

Each reset sweep plays a frame A and starts the reset at a chosen distance
from it. The first eleven points lie around frame-ready, from 2 band cycles
before A's last sample to 8 after it. The next ones lie around the acknowledge
that follows pass 1, from 256 to 274 core cycles after A's last sample, one
cycle apart. The last two points, at 600 and 1,200 cycles, fall in passes 2 to
8. With one pipe the window lies at 2,147 to 2,165 cycles (section 3), and the
last two points keep their distance from its start, at 2,491 and 3,091 cycles
in round 2's passes 2 to 8. Each reset is at its minimum length, and its start
has a random fraction of a cycle added. After each point a new set B is
played, during the core's initialization when the core is reset, and its epoch
must be exact.

.. table:: Outcome required at each sweep point

   ============  ======================================================================
   Reset         Outcome
   ============  ======================================================================
   band          A gives no epoch. B's epoch is exact.
   core          A lies in half 1 and B in half 0. The first cycle after release carries
                 the write of the epoch length, which applies to the first epoch. Around
                 frame-ready A must be read again, and before B, because its frame-ready
                 rose first. Around the acknowledge A is read again before B or not at
                 all. In passes 2 to 8 A was acknowledged and must not be read again.
                 Every epoch is exact.
   both          A gives no epoch. The first cycle after release carries the write of the
                 epoch length, and B is captured during initialization, so its epoch is
                 exact only if the write applies to it.
   ============  ======================================================================

After a core reset the first epoch must close no sooner than 544 cycles after
the release plus the latency of a set taken at once, less four cycles. The
latency is measured early in ``reset_core`` from a burst's last sample to its
``coef_epoch``, and the four cycles cover the frame-ready register and its
synchronizer, which that latency includes. The check is made at the sweep
points around frame-ready and after each reset under continuous frames.

Epochs are matched to frames by the following rules from the specification. A
capture starts at a sample cycle with ``band_mark`` high. A frame captured
before a band reset gives no epoch that closes after the reset. Every frame is
taken at most once, and sets are taken in capture order. The one exception
follows a core reset. When both halves were ready at the release, the first
set reads half 0, which may hold the newer frame, so the second set after the
release may take an older frame. This is accepted only if the first set's
frame ended before the release, where a frame that ended up to eight samples
after it still counts because frame-ready reaches the core through a
synchronizer. An epoch that matches no allowed frame fails the run, and the
bench then names a frame that a rule excluded, or a start off the mark, if one
matches.

Under continuous frames the exception is checked exactly. Every band cycle is
a sample cycle with a mark every eighth, a new random frame starts every 256
samples, and the epoch length is one set. After a band reset the halves fill
in turn from half 0 and every capture is taken, so after n epochs the core is
reset 700 to 1,600 cycles after the n-th ``coef_epoch`` (2,591 to 3,491 with
one pipe). Capture n is then past its acknowledge, and captures n + 1 and
n + 2 fill the halves. For an even n half 0 holds the newer one, and the first
two sets after the release must be swapped. For an odd n they must be in
capture order. The run does this once for each parity, and every later set
must be in capture order.

4.1 Band reset in pass 1
------------------------

``reset_band`` plays eight points at which a band reset puts frame A in half
0 and a second one falls in the middle of A's pass 1 (round 2's pass 1 with
one pipe), while the core reads half 0 in every cycle. Frame B starts in the
first sample cycle after the release, with its first mark 0 to 7 samples in,
so that at some point the band side starts capturing into half 0 as early as
it can. A must give no epoch and B exactly one, and the snapshot check of
section 2 requires the core's last read of half 0 to come before B's first
write.

The table below gives the closest approach of a half's last read to the
first write of the next capture into it in each reset run. The runs are the
sign-off builds of commit 610f896 run again with ``+snapshot_margins`` (run
``margins-interlock``). The figures come from zero-delay simulation with the
bench's SRAM model, which places every access at the falling edge, so they
are estimates of the margin in silicon.

.. table:: Closest approach of a read to the next capture, in ns

   ===================  ============  ============  ============
   Level                reset_core    reset_band    reset_both
   ===================  ============  ============  ============
   Two pipes            92.9          44.1          5,988.0
   One pipe             86.7          60.7          196.2
   Speed grade          94.2          55.3          133.3
   ===================  ============  ============  ============

The 44.1 ns of the base are 4.41 band cycles and 3.31 core cycles, seen in
``u_snap2`` and ``u_snap3`` at one of the points of this section. The speed
grade's 55.3 ns are 5.53 band cycles and 4.97 core cycles of 11.111 ns.

The acknowledges and the band side's arming are seen neither at the ports
nor at the buffers' pins, and the bench does not reach inside ``dut``, so no
bench run checks them. A debug copy of the bench of commit 610f896 that read
them, which is not one of the bench runs (run ``ack-debug``, two pipes),
required both acknowledges to stay low from every release of ``rst_band_n``
until the band side armed. It passed ``reset_core``, ``reset_band`` and
``reset_both`` over 113 releases. The core saw each assertion at least
3.385 ns (0.34 band cycles) before the release, which is the 30 ns minimum
less two core periods, and the band side armed at least 40.153 ns after it.

4.2 Band reset at an epoch end
------------------------------

The last part of ``reset_band`` offers each frame while the set before it
runs, so its ``coef_epoch`` is due exactly one set period after that set's.
The band reset falls at 21 points, a whole number of core cycles and 0.2, 0.5
or 0.8 of one from the edge that would start that ``coef_epoch`` cycle, from
3.8 cycles ahead of the edge to 2.8 after it. The epoch must either complete,
with ``coef_epoch`` in that cycle and a stream equal to the reference, or give
neither. The core sees the assertion at the second ``clk_core`` edge after it
(Gostyn-BMC Block Specification, section 5), so the epoch must complete when
the reset leads the edge by less than 1.95 cycles or follows it, and must be
abandoned when the reset leads by more than 2.05 cycles. ``STATUS`` must then
count as many sets as epochs streamed, and the next epoch must be exact.

In ``signoff-bench-interlock``, ``signoff-one-pipe-interlock`` and
``signoff-90-interlock`` the epoch completed with the reset up to 1.80 cycles
ahead of the edge and was abandoned from 2.20 cycles ahead, and run
``sweep/cur`` repeated it with the outcome held to the second edge.

4.3 Bad inputs
--------------

The table below gives the bad inputs of the ``ring`` and ``reset_band``
checks and of the snapshot check. Each was built outside the sign-off by the
Makefile's bench recipe in a folder of its own under ``build``, named as the
run.

.. list-table:: Reset and STATUS checks on bad inputs
   :header-rows: 1
   :widths: 30 70

   * - Bad input
     - Lines printed
   * - The RTL of commit c3491dc, whose set count stepped two cycles after the epoch count and
       bit 1 and whose core took the band reset asynchronously, with the bench of commit 577d875
       (run ``old-rtl``).
     - ``ring`` stopped at ``STATUS read taken in cycle 32003 gave 000c0403: 12 sets, 4 epochs
       and bit 1 at 1 are no state of epochs of three sets``, and ``reset_band`` at ``STATUS
       00353601 after a band reset 0.20 core cycles after the coef_epoch edge, 00363601 expected
       after 54 epoch streams``. On the RTL of commit 577d875 both passed (run ``cur-rtl``).
   * - The core's copy of the band reset delayed by four more ``clk_core`` flops, six in all
       (run ``bad-sync6``).
     - ``reset_band`` stopped at ``Assertion failed in bmc_tb.dut.u_snap2.g_2kbyte.u_macro:
       snapshot half 0 read on port 1 at 1948030.730 ns while port 0 captures into it``.
       ``reset_core`` and ``reset_both`` passed.
   * - The core's copy of the band reset delayed by one more flop, three in all (run
       ``sweep/bad``).
     - ``reset_band`` stopped at ``epoch completed after a band reset 2.79 core cycles ahead of
       its coef_epoch edge``. The snapshot check alone does not catch this input: the closest
       approach of a read to a capture was 30.8 ns (run ``bad-sync3-plain``).
   * - The three-flop RTL under the debug copy of the bench of section 4.1 (run
       ``bad-sync3``).
     - ``reset_band`` stopped at ``acknowledge 10 high 5.913 ns after the band release, before
       the band side armed``. ``reset_core`` and ``reset_both`` passed.

5 Design-review findings
========================

The findings of the Gostyn-BMC Design Review Findings are covered as listed
below. The findings that layout runs cover, and where each finding is checked
on the final netlist, are given in that document.

.. table:: Findings and the runs that cover them

   =======  ==============================================================================
   Finding  Coverage
   =======  ==============================================================================
   R1, S1   ``phase`` (mark five samples off the band reset, frames at any mark,
            converged and staying within tolerance), ``workload`` (every epoch exact
            for a mark-aligned frame).
   R2, R8   Assertions in the lane (R2) and the pipes (R8), evaluated in every run on
            the RTL.
   R3, L2   ``full_scale`` exact. The 256-set epoch runs from ``make bench-long``.
   R4       ``reset_core`` (mid-epoch reset, then every ``COEF`` at 1 + j0, every
            residual 0 and an exact epoch), ``reset_both``, and the four-state run of
            ``make fourstate``.
   R5, S5   ``silent``, ``masks``.
   R6       ``reset_band`` sweep, mid-burst reset and the points of sections 4.1
            and 4.2, ``reset_both``.
   R7       ``workload`` prints the set period, 2,084 cycles with two pipes in
            ``signoff-base-after`` and 3,911 with one in ``signoff-one-pipe``.
   R9, S2   ``masks`` and ``phase``, with the 12-cycle offset checked in every run.
   R11      The derivative's eleven runs, every epoch exact (``signoff-one-pipe``).
   S3, L3   ``ring``, ``reset_core``.
   S4, L1   Every file case reads all residuals after its last epoch.
   L4       ``reset_core`` sweep and resets under continuous frames (section 4).
   D2       The derivative's eleven runs in ``signoff-one-pipe``, with the waits
            following ``+set_cycles`` (section 1) and the acknowledge window moved
            (section 3). On the earlier fixed waits seven of them failed
            (``signoff-bad-d2``, section 3).
   =======  ==============================================================================

6 Not covered
=============

The bench does not cover the items below.

* Other node addresses, since the sign-off builds the block with its
  defaults.
* Scan and test modes, but for the release of a core reset in test mode,
  which ``reset_core`` times. ``scan_en`` stays low.
* The order of a response against a forwarded header that arrive together,
  which the bench cannot see from the ports.
* A ring read of a ``COEF`` or residual word issued while the updater works
  on its pair is accepted with either the old or the new value, as the
  specification leaves that order open. Reads answered before ``coef_epoch``
  must give the old value and reads issued after the last stream word the
  new one.
* A write whose length does not match its opcode is checked for the absence
  of a response only, not for its effect on the register.
* The accumulator's bound over 256 sets runs only outside the sign-off runs.
* Exact frame starts in ``phase``, whose epochs of eight sets are checked
  against the target within its tolerance.
* The acknowledges and the band side's arming, which only a debug copy of
  the bench has checked (section 4.1).
* The edge at which the core sees a band reset, since the epoch-end sweep
  accepts either outcome from 0 to 3 core cycles ahead of the edge
  (section 4.2).
* A band reset of the handshake sweep in ``reset_band`` after which B gives
  no epoch. Every epoch that comes is matched exactly, but the run's check
  counts the epochs since its start and not since the point.

7 Mutation check
================

The sign-off's mutation check draws 30 mutants over all modules and 20 more in
control logic, from each level's own RTL, so the levels have draws of their
own. The table below gives each level's mutant and coverage figures. The
base was run before and after the set period entered the bench, and its
eleven runs ended on the same cycle, epoch and ring-word counts in both, with
every mutant given the same verdict. The synchronized band reset of commit
e5733f2 changed the base's draw, which ``signoff-bench-interlock`` (``make
bench`` at commit 610f896) shows, ``signoff-bench-ready`` is the same
check once ``reset_core`` timed a release in test mode, and
``signoff-bench-mux`` the same check at commit a3ff8a1, whose synchronizer
input in test mode shifted the draw's numbers by one from mutant 11 on. Run
``signoff-bench-ring``, the same check at commit 577d875, before the snapshot
check and the points of section 4.1, gave the same survivors, the same two
mutants proved equivalent and the same coverage. The derivative and the speed grade have not been through the
mutation check since that change, so their rows are those of the earlier
RTL.

.. table:: Mutant and coverage figures

   ====================  =======================  ===========  ===========  ==========  ========  ========
   Level                 Run                      All caught   Control      Proved      Lines     Branches
                                                               caught       equivalent
   ====================  =======================  ===========  ===========  ==========  ========  ========
   Base, old waits       signoff-base             28 of 30     17 of 20     2           99.59%    98.91%
   Base, earlier RTL     signoff-base-after       28 of 30     17 of 20     2           99.59%    98.91%
   Base, no test mode    signoff-bench-interlock  28 of 30     17 of 20     2           99.59%    98.65%
   Base, test release    signoff-bench-ready      29 of 30     17 of 20     2           99.59%    99.46%
   Base                  signoff-bench-mux        29 of 30     17 of 20     2           99.59%    99.46%
   One-pipe derivative   signoff-one-pipe         27 of 30     17 of 20     1           99.39%    98.68%
   Speed grade, earlier  signoff-90 (G02)         27 of 30     17 of 20     2           99.60%    98.92%
   Speed grade           signoff-90 (G16)         28 of 30     17 of 20     2           99.60%    99.47%
   ====================  =======================  ===========  ===========  ==========  ========  ========

In ``signoff-bench-mux`` 968 of 972 lines and 370 of 372 branches are
covered.

The lines and branches that no run of the base reaches are the saturation
arms of the pipes' twiddle product. The test-mode arms of the reset
synchronizers are reached by the test-mode release of ``reset_core``, and
the rows of the derivative and the speed grade, from before that release,
still count them as uncovered. The derivative adds the stored-bin arm of the
pipe's final bin, since with one pipe the stored bins reach the lane through the
accumulator and never through port 0 of the work banks.

7.1 Base
--------

In the run ``signoff-bench-mux`` four mutants survive, and the sign-off
proved mutants 96 (``u_capture.u_ack0_sync.q`` never reset) and 103
(``u_lane.copy_valid[2]`` stuck at 0) equivalent. Each survivor is listed
below with its status, together with mutant 27, which ``workload`` catches by
changing the settings between back-to-back epochs, and mutant 20, which
survived until ``reset_core`` timed a release in test mode. Mutants 12 and
20 are mutants 11 and 19 of the runs before.

.. list-table:: Surviving mutants and mutant 27
   :header-rows: 1
   :widths: 8 24 12 56

   * - Mutant
     - Change
     - Status
     - Reason
   * - 27
     - The condition of ``epoch_closing`` in the sequencer inverted.
     - Caught by ``workload``
     - The updater then copies the active settings in every cycle of an epoch's last set but one,
       so an update takes the settings of the epoch that has already started. The run fails at
       epoch 11, whose stream matches no frame with the settings of its start.
   * - 12
     - The enable of the updater's clock gate ``u_update_gate`` stuck at 1.
     - Equivalent
     - The gated registers also load between updates. Each of them is loaded again during an
       update before the stream uses it, and ``coef_data`` loads only during an update, so no
       output changes.
   * - 20
     - ``test_mode`` stuck at 0 as the select of ``rst_out_n`` in ``bmc_reset_sync``, which the
       sign-off places in the logic of ``u_core_reset.rst_out_n``.
     - Caught by ``reset_core``
     - In test mode the core reset then still passes the synchronizer, so ``ring_in_ready``
       rises at the 515th ``clk_core`` edge after a release instead of the 513th. It survived
       ``signoff-bench-interlock``, whose runs all held ``test_mode`` low, and runs
       ``signoff-bench-ready`` and ``signoff-bench-mux`` caught it. The draw of the earlier RTL, in which
       ``u_band_reset_core`` was also a ``bmc_reset_sync``, held ``u_band_reset_core.stage1``
       never reset instead (section 7.2).
   * - 92
     - ``u_regs.ring_read_request`` never reset.
     - Equivalent for resets of the specified length
     - A table read that waits at a core reset stays requested. The lane and the updater are held
       in reset and leave the read ports free, so the read is granted and the request cleared at
       the first core edge within the reset, while the read delay and ``response_valid`` stay at
       0. A core reset of the minimum 40 ns spans at least two core edges.
   * - 104
     - ``command_slot == 2'd2`` inverted in ``final_end``.
     - Miss, the set period is not specified exactly
     - Pass 8 ends in the first slot of the last pair instead of the third. The pipes read the
       work banks for that pair in its first slot only, and the lane, ``coef_epoch`` and the
       stream follow the pair's start, so the one change is that the next set starts two cycles
       sooner. Under continuous frames the set period falls from 2,084 to 2,082 cycles, which
       ``workload`` printed on the mutant in the run ``signoff-tests``, and the acknowledge moves
       by as much, and with it the mark at which the next capture can start. The Gostyn-BMC Block
       Specification, section 4.1, gives the set period as about 2,100 cycles, with about 20 for
       fill and drain, and both periods meet the 2,200-cycle goal. A check of the exact period
       would hold the RTL to its own schedule and not to the specification, so none was added.
   * - 106
     - ``frame_ready[next_half]`` stuck at 0 in ``sample_enable``.
     - Miss, both starts meet the specification
     - The sample gate also opens while the half to be filled next is still ready. A capture
       changes only when a core reset cuts the acknowledge of that half so soon after its rise
       that the band side sees it for one cycle. Frame-ready then falls at the edge at which the
       half becomes free. If that edge samples a marked sample, the mutant starts the capture
       there, while the RTL, whose gate was still closed, starts at the next mark. When the band
       side saw the acknowledge for two cycles or more, frame-ready had fallen before and both
       start at that edge. The ports show neither the acknowledge nor its length, and the
       Gostyn-BMC Interface Specification, section 2, starts a capture at the first marked sample
       cycle in which a half is free, which allows both starts. A check held to the start after a
       longer acknowledge would fail the RTL and pass the mutant, so none was added.

For mutant 106 the two starts were also seen in a simulation of
``bmc_capture`` alone, with the acknowledge driven directly and cut after
sample 542, and marks at samples 544 and 552. After a one-cycle acknowledge
the RTL started at sample 552 and the mutant at 544, and after a two-cycle
acknowledge both started at 544. The RTL therefore takes one mark more in
that corner than after a longer acknowledge. Every set stays mark-aligned
and in capture order, so no rule of the specification is broken, and the
frozen RTL is left as it is. This simulation is not one of the bench runs.

7.2 One-pipe derivative
-----------------------

In the run ``signoff-one-pipe``, on the RTL before the synchronized band
reset, six mutants survive. Mutant 5 is described here. Three of them are
the base's survivors under other numbers, and the reasons given in section
7.1 hold for one pipe as well. The other two change only the derivative's use
of its SRAMs.

.. list-table:: Surviving mutants of the derivative
   :header-rows: 1
   :widths: 8 24 12 56

   * - Mutant
     - Change
     - Status
     - Reason
   * - 5
     - ``u_band_reset_core.stage1`` never reset.
     - Equivalent
     - The core sees the end of a band reset one cycle sooner. That reset holds only the
       sequencer, and frame-ready stays low for at least 256 band cycles after any band reset, so
       in the extra cycle every sequencer register keeps its reset value. In test mode the
       synchronizer is bypassed.
   * - 14
     - The enable of ``u_update_gate`` stuck at 1.
     - Equivalent
     - As the base's mutant 12.
   * - 18
     - ``command_round`` stuck at 0 in the read enable of snapshot buffer 0.
     - Equivalent
     - Buffer 0 is also read in round 2's pass 1, at the addresses that buffer 2 reads. Only
       buffer 0's read data changes, and the round select of the read data, which the mutant
       leaves as it is, takes buffers 2 and 3 in round 2. Buffer 0's data is next used in round
       1's pass 1 of the following set, after reads of its own. The extra reads use port 1, so the
       capture's writes on port 0 are unchanged.
   * - 91
     - ``u_regs.ring_read_request`` never reset.
     - Equivalent for resets of the specified length
     - As the base's mutant 92.
   * - 104
     - ``frame_ready[next_half]`` stuck at 0 in ``sample_enable``.
     - Miss, both starts meet the specification
     - As the base's mutant 106.
   * - 107
     - In pipe 0, the condition that selects a pass-1 token inverted for its write flag alone.
     - Equivalent
     - Pass-1 tokens then take the issue's write flag, which is 1 in pass 1, and every other
       token is written. That differs from the RTL only in pass 8, where the RTL writes the stored
       bins alone, so the mutant also writes each pass-8 result back over the pair that it was
       computed from. Pass 8 reads every pair once in a round, so no read meets such a result, and
       the next pass 1 writes every point before passes 2 to 7 read it. The copy in round 2's pass
       1 reads the top points of the stored pairs, where the written-back top result is the stored
       bin itself. No output changes.

A debug copy of the bench that read the pipe's pass-8 reads, which is not one
of the bench runs, counted 1,152 of them in case ``basic`` on the derivative
and no pair read twice within one round.

7.3 Speed grade at 90 MHz
-------------------------

The speed grade ``bmc_90`` runs the bench's eleven runs at 11.111 ns, and
its mutants are drawn from its own RTL, with ``GRADE`` = 90. In the sign-off
runs of its first layout (run G02) and of release 1.2 (run G14, the same
draw), both on the RTL before the synchronized band reset, six mutants
survive. Mutant 5 is the derivative's mutant 5, four are the base's
survivors under other numbers, and the reasons given in sections 7.1 and 7.2
hold for the speed grade as well. The sixth changes a register of the
CORDIC's two-cycle iteration. The bench was locked for release 1.2, so no run
was added or changed for the speed grade.

In the sign-off of run G16, on the mended RTL of commit a3ff8a1, the draw
holds no mutant of the band-reset synchronizer's reset, and five mutants
survive: 9 (the CORDIC register, the table's 10), 12 (``u_update_gate``),
93, 106 and 108, with 98 and 105 proved equivalent. That is
28 of 30 over all modules and 17 of 20 in control, with 99.60% of lines and
99.47% of branches covered. The reasons below hold under the new numbers.

.. list-table:: Surviving mutants of the speed grade
   :header-rows: 1
   :widths: 8 24 12 56

   * - Mutant
     - Change
     - Status
     - Reason
   * - 5
     - ``u_band_reset_core.stage1`` never reset.
     - Equivalent
     - As the derivative's mutant 5.
   * - 10
     - Bit 21 of the CORDIC's registered shifted x, ``g_two_step.x_shifted_q[21]``, stuck at 0.
     - Equivalent
     - The register holds x >>> j, so bit 21 is bit 21 + j of x, or the sign of x for j >= 3.
       After the sign fold x is not negative and grows towards K·\|D\|, with K = 1.6468. Each
       term of the delay fit is at most 2^15 in magnitude (two products of 16-bit words,
       shifted by 16), so over 31 terms \|D\| <= 31 · 2^15 = 1,015,808 and x stays below
       1,672,900 < 2^21. Bit 21 and every higher bit of x are 0 in every iteration, so the
       stuck bit never differs.
   * - 12
     - The enable of ``u_update_gate`` stuck at 1.
     - Equivalent
     - As the base's mutant 12.
   * - 93
     - ``u_regs.ring_read_request`` never reset.
     - Equivalent for resets of the specified length
     - As the base's mutant 92.
   * - 106
     - ``command_slot == 2'd2`` inverted in ``final_end``.
     - Miss, the set period is not specified exactly
     - As the base's mutant 104. A check of the exact set period would hold the RTL to its own
       schedule and not to the specification, so no test would be added for it.
   * - 108
     - ``frame_ready[next_half]`` stuck at 0 in ``sample_enable``.
     - Miss, both starts meet the specification
     - As the base's mutant 106.

Mutants 98 and 105 of the control draw were proved equivalent by the
sign-off. Coverage is 99.60% of lines (987 of 991) and 98.92% of branches
(368 of 372) in run G14, with the base's four lines and four branches
uncovered. The sign-off
notes that it does not count 17 points in constant functions or in code that
constants switch off; which points these are was not read.

8 Self-test of the own checks
=============================

``make selftest`` runs each of the project's own checks on a bad copy of its
input and requires the check to fail. Each case copies the Makefile and the
flow files into a folder of its own under ``build/selftest``, puts the bad
input into that copy's build folder and runs the check's own make target
there. A case passes only when the check stops with an error and prints the
line that names the fault, so a crash or a failure of another item does not
count. ``own-checks`` includes the self-test, which holds ten cases (eleven
with ``SPARES=1``), and ``ci`` includes ``selftest-early``, which holds the
nine cases that need no routed database (ten with ``SPARES=1``).

The table below gives each case with the line that its check printed. The
nine early cases printed these lines in CI on a clean clone of commit
eefaa34 with an empty HOME, where they passed in 78 s together. The cases
that need a routed database printed theirs in the base's own checks of run
R23.

.. list-table:: Self-test cases
   :header-rows: 1
   :widths: 16 34 50

   * - Check
     - Bad input
     - Line printed
   * - ``check-scan``
     - The final netlist with ``scan_in[2]`` and ``scan_in[3]`` swapped at
       every pin that they drive.
     - ``FAIL  chain 2    scan_out[2] does not trace back to scan_in[2]: the
       chain starts at port scan_in[3]``
   * - ``check-insertion``, func at ss_100C_1v60
     - The slow-corner parasitics with the resistance of every ``clk_band``
       net scaled by 20.
     - ``FAIL  func    ss_100C_1v60  clk_band  max 3.262 ns at
       u_snap0.g_2kbyte.u_macro/clk0, mean 2.456 ns over 122 sinks, cap 3.0 ns``
   * - ``check-utilization``
     - The floorplan database with its core 1/30 narrower.
     - ``FAIL  start    46.57% = (296,389 um2 of cells + 2,376,255 um2 of
       macros) / 5,739,065 um2 of core, target 45 +- 0.1``
   * - ``check-clock-slew``
     - The functional SDC with ``set_max_transition 0.5 -clock_path
       [all_clocks]`` added.
     - ``FAIL  clock slew  the SDC limits clock-path slew, which no own check
       measures``
   * - ``fourstate``
     - The RTL with the reset value of ``u_store.init_done`` removed.
     - ``FOURSTATE FAIL: 6698 cycles with an unknown control output``
   * - ``fourstate-final``
     - The final netlist with the flop ``u_store.init_done`` changed to a scan
       flop without reset.
     - ``FOURSTATE FAIL: 6698 cycles with an unknown control output``
   * - ``check-floorplan``
     - The global placement with ``u_acc`` moved 40 µm west.
     - ``FAIL keep-outs              158 rows within 5 um of a macro``
   * - ``check-gds-antenna``
     - A GDS of one ``inv_1`` whose input carries 1 mm of met3 and no
       driver, with a DEF that names the cell ``u_probe`` and its net
       ``probe_net``.
     - ``met3  ratio 6469 against 400  gate 0.2475 um2  side 1601.2 um2
       diffusion 0.000 um2  u_probe/A (net probe_net)``
   * - ``fourstate``, ``LEVEL=bmc_one_pipe``
     - The RTL with the reset value of ``u_store.init_done`` removed, elaborated
       for the one-pipe derivative.
     - ``FOURSTATE FAIL: 6698 cycles with an unknown control output``
   * - ``check-floorplan``, ``LEVEL=bmc_one_pipe``
     - The derivative's global placement with ``u_acc`` moved 40 µm west, off
       the inner snapshot column.
     - ``FAIL arrangement            snapshot pairs in two columns, accumulator
       misplaced, work banks south and north of the centre, coefficients
       north-east``
   * - ``fourstate``, ``LEVEL=bmc_90``
     - The RTL with the reset value of ``u_store.init_done`` removed, with the
       speed grade's ``GRADE``.
     - ``FOURSTATE FAIL: 6698 cycles with an unknown control output``
   * - ``check-floorplan``, ``LEVEL=bmc_90``
     - The speed grade's global placement with ``u_acc`` moved 40 µm west.
     - ``FAIL keep-outs              158 rows within 5 um of a macro``

The two cases of the derivative are ``fourstate-one-pipe`` and
``floorplan-one-pipe``, and those of the speed grade ``fourstate-90`` and
``floorplan-90``. All four are among the cases of ``selftest-early``.
Icarus Verilog rejects the sequencer's one-pipe branch, which assigns an
enumerated value from a conditional of two of its values, so the
derivative's four-state run reads its RTL as Yosys elaborates it without
mapping. Each ``if`` is then a multiplexer that passes an unknown select on
as unknown, which is no more optimistic than the ``if``. That run passed in
run P01's tree and failed on the bad input above in 27 s.

The insertion case slows the band clock: in run R23 it took the largest
``clk_band`` arrival at ss from 2.675 ns to 3.262 ns, over the cap of
3.0 ns. A check that cannot read its input is not among the cases.
The clock-slew check fails when it cannot read the SDC files, since grep's
status for a missing file is told apart from no match.

``check-reset-paths`` times a level's synthesized netlist at the slow corner
with its functional SDC, ideal clocks and ``test_mode`` and ``scan_en`` held
at 0. It is needed because the SDC bounds the reset ports by a maximum delay
alone and the sign-off's crossing check does not judge reset domains, so
neither rejected the core's earlier copy of the band reset. The check fails
when a timing path leads from ``rst_band_n`` to an asynchronous pin of a
``clk_core`` register, or when such a pin is reached from anything other than
``rst_core_n`` and ``clk_core`` registers. Every pin that ``u_band_reset_core``
clears must also have recovery and removal checks launched by ``clk_core``,
whose worst slack is printed but not judged. The check runs in the own checks
and the CI part of every level. Its case ``reset-paths`` in ``selftest-early``
resets both flops of ``u_band_reset_core`` from ``rst_band_n``, and the check
then printed ``FAIL  band reset   rst_band_n reaches 2 asynchronous pins of
clk_core registers: u_band_reset_core.q/RESET_B,
u_band_reset_core.stage1/RESET_B``.

9 Metal-only revision
=====================

The metal-only revision ``bmc_metal`` sets bit 39 of the delay word of region
r when none of the region's 32 pairs was stepped in the update, and its
``ID`` register reads 0x424D4302 (Gostyn-BMC Interface Specification, section
10). Its bench is the released bench with ``eco/tb.patch`` applied in the
patched copy that ``make metal-src`` writes. The patched bench reads its file
cases from that copy, because the released cases keep bit 39 at 0.

9.1 Checks
----------

The bench's reference sets the flag of each region from its own held
decisions, and the reference and the ring monitor's copy of the register map
hold the new ``ID`` value. The stream monitor of section 2 adds one check,
which every run therefore makes. The held flag of each delay word must equal
the AND of bit 39 over the 32 coefficient words of its region in the same
stream. This rule reads the stream alone, so it does not rest on the
reference or on the model's cases. The flag then also enters every
comparison of a stream with the reference and, in the file cases, with the
model's stream words.

9.2 Runs
--------

The sign-off allows a bench twelve runs and the base has eleven, so the
revision adds the single run ``+test=held``, and the model's new case runs
inside it rather than as a ``+test=case`` entry. It first plays the case
``held_regions`` as a file-case run does, from a power-on. It then plays the
epochs below from a second power-on, one set each unless stated, and compares
every stream with the reference and the three flags with the values in the
table. Epochs are numbered as the stream numbers them, from 0 after each core
reset.

Quiet pairs get 1/32 of the generator's tone, and the power floor is set 1
above the highest power among the quiet pairs that are not masked. A pair
stepped alone is given quiet neighbours, because the window's leakage from a
full tone beside it can cancel most of its own bin. With these rules the run
passed for every seed from 1 to 30 (run M-seeds-1, the bench built in run
M-bench-1 and run outside the sign-off, logs in ``build/metal-seeds``).

.. list-table:: Epochs of the run held
   :header-rows: 1
   :widths: 8 70 22

   * - Epoch
     - Settings and events
     - Flags of regions 0, 1, 2
   * - 0
     - Pairs 0 to 15 masked and 16 to 31 quiet, pairs 64 to 79 quiet and 80 to 95 masked.
     - 1, 0, 1
   * - 1
     - Region 1 masked.
     - 0, 1, 0
   * - 2
     - Every pair masked except 31 and 64.
     - 0, 1, 0
   * - 3
     - Every pair masked except 63.
     - 1, 0, 1
   * - 4
     - Every pair masked except 0, 32 and 80.
     - 0, 0, 0
   * - 5
     - Every pair masked except 95.
     - 1, 1, 0
   * - 6
     - No masks. Region 1 quiet except pair 52, and region 2 quiet.
     - 0, 0, 1
   * - 7
     - Freeze, over an epoch of two sets.
     - 1, 1, 1
   * - 8
     - Freeze cleared. ``ID`` is then read over the ring.
     - 0, 0, 0
   * - 9
     - Region 1 masked. A core reset falls 12 to 301 cycles after ``coef_epoch``, among the
       coefficient words.
     - stream cut
   * - 0
     - First epoch after that reset, region 0 masked.
     - 1, 0, 0
   * - 1
     - Region 1 masked. A core reset falls 337 to 342 cycles after ``coef_epoch``, among the delay
       words.
     - stream cut
   * - 0
     - First epoch after that reset, pairs 0 to 15 masked and 16 to 31 quiet, region 2 masked.
     - 1, 0, 1
   * - 1
     - Region 1 masked. A band reset falls 12 to 341 cycles after ``coef_epoch``, and the stream
       completes.
     - 0, 1, 0
   * - 2
     - First epoch after the band reset, regions 0 and 2 masked.
     - 1, 0, 1

9.3 Figures
-----------

The table below gives the sign-off runs of the revision. Both ran on the
patched copy that the four committed patches give.

.. list-table:: Sign-off runs of the metal-only revision
   :header-rows: 1
   :widths: 14 30 56

   * - Run
     - Folder
     - Result
   * - M-bench-1
     - ``build/signoff-metal-bench``
     - Design 14 of 14 and bench 16 of 16 items passed, all twelve runs among them, with
       ``frame_set_cycles`` 2084.
   * - M-mut-1
     - ``build/signoff-metal-mut``
     - Lines 99.59% (982 of 986), branches 98.93% (369 of 373), mutants 28 of 30 over all
       modules and 17 of 20 in control logic.

In run M-bench-1 the run ``held`` took 0.76 s, and the sign-off gave 11.22 s
of simulation for the twelve runs, against the 40 s that the design
description allows. The lines and branches that no run reaches are those of
the base, the saturation arms of the pipes' twiddle product and the test-mode
arms of the reset synchronizers (section 7). No mutant of run M-mut-1 lies in
the changed logic, and the five survivors carry the numbers of the base's
earlier draw (run ``signoff-base-after``), 5, 12, 92, 104 and 106, with the
reasons of sections 7.1 and 7.2.

9.4 Bad inputs
--------------

Each bad input below was put into the patched sources of a copy of the
committed project, and the design check and every bench run were run through
the sign-off in that copy. The runs M-bad-1 to M-bad-15 lie in
``build/bad/NAME/build/signoff-bad``, under the name given with each. The
hand mutants change the held-flag logic that ``eco/rtl.patch`` adds to the
updater, since the sign-off's draw holds none of it.

.. list-table:: Runs of the revision on bad inputs
   :header-rows: 1
   :widths: 10 34 56

   * - Run
     - Bad input
     - Lines printed
   * - M-bad-1 (``released-rtl``)
     - The released RTL.
     - Eleven runs failed and ``phase`` passed. ``held`` stopped at ``delay word 1 is
       8100ffff0000 with held flag 0, its 32 coefficient words give 1``, ``ring`` at ``read of
       000 returned 424d4301, expected 424d4302``.
   * - M-bad-2 (``released-cases``)
     - The released cases.
     - ``masks`` and ``silent`` stopped at the bench's own check of the case, for example
       ``bench reference differs from case masks at epoch 1 word 96: 808100830000 against
       800100830000``, and the other file cases at their ``ID`` line. ``held`` stopped at
       ``case held_regions is larger than the bench holds``, since the released cases have no
       such case.
   * - M-bad-3 (``id``)
     - The patched RTL with the released ``ID`` value.
     - Ten runs failed at ``read of 000 returned 424d4301, expected 424d4302``, ``held``
       among them, and ``workload`` and ``phase`` passed.
   * - M-bad-4 (``v1``)
     - The released RTL, with the flag rule of section 9.1 taken out of the bench.
     - ``held`` stopped at ``case held_regions: epoch 0 stream word 97 is 8100ffff0000,
       expected 8180ffff0000``.
   * - M-bad-5 (``v2``)
     - As M-bad-4, with the case also taken out of ``held``.
     - ``held`` stopped at ``epoch 0 stream word 96 is 8000ffff0000, expected
       8080ffff0000``, the comparison with the reference.
   * - M-bad-6 (``v3``)
     - As M-bad-5, with the comparison with the reference also taken out of ``held``.
     - ``held`` stopped at ``delay word 0 is 8000ffff0000, held flag 1 expected``.
   * - M-bad-7 (``h1_init0``)
     - Flags set to 0 instead of 1 at ``coef_epoch``.
     - Seven runs failed on the rule, ``held`` in its first epoch.
   * - M-bad-8 (``h2_bit39``)
     - A flag cleared by a held word instead of a stepped one.
     - Eleven runs failed on the rule.
   * - M-bad-9 (``h3_no47``)
     - Delay words on the port may also clear a flag.
     - Every run passed (section 9.5).
   * - M-bad-10 (``h4_novalid``)
     - ``coef_valid`` left out of the clearing condition.
     - ``reset_core``, ``reset_both`` and ``held`` failed on the rule, in the first epoch after
       a power-on or core reset in which region 0 was held.
   * - M-bad-11 (``h5_region_bits``)
     - Region taken from bits 45 to 44 of the word.
     - Five runs failed on the rule, ``held`` in its second epoch.
   * - M-bad-12 (``h6_swap``)
     - The delay word of region 0 sent with the flag of region 1.
     - Four runs failed on the rule, ``held`` in its first epoch.
   * - M-bad-13 (``h7_last``)
     - The delay word of region 2 sent with the flag of region 1.
     - Five runs failed on the rule, ``held`` in its second epoch.
   * - M-bad-14 (``h8_noinit``)
     - Flags never set at ``coef_epoch``.
     - Seven runs failed on the rule, ``held`` in its first epoch.
   * - M-bad-15 (``h9_noreset``)
     - Flags without the core reset.
     - Every run passed (section 9.5).

9.5 Misses
----------

The hand mutants of M-bad-9 and M-bad-15 survive every run, and no test at
the ports can catch either of them. In M-bad-9 a delay word carries region
bits 46 to 45 of 0, so it can clear only the flag of region 0, and only with
its own flag at 0. Delay word 0 has then already been sent with that flag,
and ``coef_epoch`` sets every flag again before the next stream.
``coef_data`` holds the last delay word while ``coef_valid`` is low, which
does not change this. In M-bad-15 the flags keep their values through a core
reset, but ``coef_epoch`` sets all three before the first coefficient word
of every stream, and a reset cuts any stream in progress, so no delay word
is sent with a value from before the reset.

Survivors 104 and 106 remain misses with the reasons of section 7.1, and 5,
12 and 92 remain equivalent for the reasons of sections 7.1 and 7.2. No check of the revision
failed on the patched RTL, and none is waived.
