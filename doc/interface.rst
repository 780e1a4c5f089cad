.. ==============================================================================
.. interface.rst    Ports, protocols and registers of Gostyn-BMC
.. ==============================================================================

==================================
Gostyn-BMC Interface Specification
==================================

1 Ports
=======

Gostyn-BMC connects to the band datapath on the west edge, to the chip's
control ring and the test controller on the south edge, and to the band
combiner on the north edge (the east edge after the port-retargeting ECO). The
port names and prefixes are fixed, because the sign-off limits match on them.
Every output is driven by a register, and no path runs from an input port to
an output port without a register.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
   * - ``clk_band``
     - in
     - 1
     -
     - west, middle
   * - ``rst_band_n``
     - in
     - 1
     - asynchronous
     - west
   * - ``band_mark``
     - in
     - 1
     - ``clk_band``
     - west
   * - ``band0_sample`` to 3
     - in
     - 24
     - ``clk_band``
     - west
   * - ``band0_valid`` to 3
     - in
     - 1
     - ``clk_band``
     - west
   * - ``clk_core``
     - in
     - 1
     -
     - south, middle
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - south
   * - ``ring_in_data``
     - in
     - 32
     - ``clk_core``
     - south
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_core``
     - south
   * - ``ring_in_ready``
     - out
     - 1
     - ``clk_core``
     - south
   * - ``ring_out_data``
     - out
     - 32
     - ``clk_core``
     - south
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_core``
     - south
   * - ``ring_out_ready``
     - in
     - 1
     - ``clk_core``
     - south
   * - ``coef_data``
     - out
     - 48
     - ``clk_core``
     - north (east after ECO)
   * - ``coef_valid``
     - out
     - 1
     - ``clk_core``
     - north (east after ECO)
   * - ``coef_epoch``
     - out
     - 1
     - ``clk_core``
     - north (east after ECO)
   * - ``test_mode``
     - in
     - 1
     - static
     - south
   * - ``scan_en``
     - in
     - 1
     - both
     - south
   * - ``scan_in``
     - in
     - 8
     - both
     - south
   * - ``scan_out``
     - out
     - 8
     - both
     - south

``clk_core`` runs at 75 MHz and ``clk_band`` at 100 MHz, and the two are
asynchronous. The parameter ``NODE_ADDRESS`` (default 5) sets the ring node
address.

2 Band Ports
============

A band sample carries I in bits 23 to 12 and Q in bits 11 to 0, both two's
complement. The four bands are produced in lockstep. A sample cycle is a
``clk_band`` cycle in which all four ``bandN_valid`` inputs are high, and
samples of other cycles are ignored.

``band_mark`` is the combiner's sample-phase reference. It must be high in
exactly every eighth sample cycle, in the cycles whose sample index in the
combiner's own count is a multiple of 8, and its value in other cycles is
ignored. A frame that started n samples away from the combiner's phase would
turn the ratio of the paired bins by 7n/8 of a turn, because the bands sit 224
bins apart. A capture therefore starts only in a sample cycle with
``band_mark`` high, which keeps every set, and every coefficient, in the
combiner's phase across resets of either domain.

The block captures a set of four frames, one per band, in the same 256 sample
cycles. It starts a capture at the first marked sample cycle in which a
snapshot half is free, and it captures nothing while no half is free. The core
takes a set every 2,084 core cycles with two pipes and every 3,911 with one
(bench run ``workload``, Gostyn-BMC Verification Plan, section 5), while the
band side offers a frame every 256 sample cycles, so most frames are dropped in
continuous operation.

Frames can also be offered as bursts of 256 sample cycles that start on a
mark. The bursts must be separated by at least 3,200 idle band cycles, or 6,400
for the one-pipe derivative. At 75 MHz these gaps are 2,400 and 4,800 core
cycles, the set period that the bench allows. The level's limit of 2,200 or
4,400 core cycles a set alone needs 2,678 or 5,611 idle band cycles, its
period less the burst's 256 sample cycles. Once a capture has started at the
first sample of a burst, every burst is captured whole and becomes one set, in
order.
After a core reset, or a band reset released during a burst or less than six
band cycles before one, a capture can start inside a burst. Every later frame
can then take the end of one burst and the start of the next, and it is still
in the combiner's phase.

3 Coefficient Stream
====================

The stream has no ready, so the combiner takes every word. ``coef_epoch`` is
high for one cycle, in the cycle in which the epoch's last bin pair is
accumulated. Call that cycle E. The coefficient word of pair p follows with
``coef_valid`` high in cycle E + 12 + 3·p, for every p from 0 to 95, so the
first word arrives exactly 12 cycles after the marker. The delay word of region
r follows in cycle E + 336 + 3·r. ``coef_valid`` is low in every other cycle,
and ``coef_data`` then holds its last value until the next word or core reset.

Every epoch end sends all 96 coefficient words and the three delay words. A
pair that was not stepped (masked, frozen, or below the power floor) sends its
stored coefficient with the held flag set, so the combiner always switches to
a complete and current set.

.. list-table:: Stream word (``coef_data``)
   :header-rows: 1

   * - Bits
     - Coefficient word
     - Delay word
   * - 47
     - 0
     - 1
   * - 46:40
     - pair p (0 to 95)
     - region r (0 to 2)
   * - 39
     - held
     - 0
   * - 38:32
     - epoch number, modulo 128
     - epoch number, modulo 128
   * - 31:16
     - coefficient real part
     - region delay
   * - 15:0
     - coefficient imaginary part
     - 0

The epoch number counts the epochs completed since the release of
``rst_core_n`` before this one, so the first epoch sends 0. Coefficients are
signed Q2.14 (1 + j0 is 16384 and 0). The region delay is signed, in units of
1/256 sample. The values follow the Gostyn-BMC Block Specification, section 3.

4 Control Ring
==============

4.1 Words and packets
---------------------

The ring carries 32-bit words with a valid/ready handshake on each side. A word
moves when valid and ready are both high at a rising edge of ``clk_core``. The
node holds ``ring_out_valid`` high and ``ring_out_data`` unchanged until the
word moves. It takes a word only at the edge at which it moves, so
``ring_in_valid`` and ``ring_in_data`` may change or fall before then. Bit 31
of every word marks a header. A packet is one header and the number of data
words that its length field gives.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - header
     - 1
   * - 30:27
     - destination
     - node address
   * - 26:23
     - source
     - node address of the sender
   * - 22:20
     - opcode
     - 0 read, 1 write, 2 read response, 3 write acknowledge, 4 to 7 reserved
   * - 19:18
     - length
     - data words that follow (0 to 3)
   * - 17:12
     - tag
     - returned unchanged in the response
   * - 11:0
     - address
     - register word address

A data word has bit 31 low and carries 16 bits in bits 15 to 0. Bits 30 to 16
are sent as zero and ignored on receipt. A 32-bit register value travels as two
data words, bits 31 to 16 first.

.. list-table:: Packets
   :header-rows: 1

   * - Packet
     - Opcode
     - Length
     - Data words
   * - Read request
     - 0
     - 0
     - none
   * - Write request
     - 1
     - 2
     - value bits 31:16, then 15:0
   * - Read response
     - 2
     - 2
     - value bits 31:16, then 15:0
   * - Write acknowledge
     - 3
     - 0
     - none

4.2 Forwarding and responses
----------------------------

A packet whose destination is not ``NODE_ADDRESS`` is forwarded to
``ring_out`` unchanged, word by word and in order, one word per cycle when
``ring_out_ready`` is high. A request for this node is consumed and answered
with one response, whose destination is the request's source, whose source is
``NODE_ADDRESS``, and whose tag and address are the request's. A write takes
effect when its second data word is accepted, and its acknowledge is sent
after that. Packets for this node with another opcode, or with a length that
does not match the opcode, are consumed without a response or any other effect.

The node holds one response at a time. From the cycle after it accepts the
last word of a complete local request until the last word of the response has
left on ``ring_out``, ``ring_in_ready`` is low for every word, forwarded ones
included. Words leave ``ring_out`` in the order in which the node accepted
them, so a response follows every word accepted before its request, and it
starts only between packets, never inside a forwarded packet.

The latency of a request is counted in ``clk_core`` cycles from the edge at
which its last word moves to the edge at which the header of its response
moves, with ``ring_out_ready`` high from the first of these edges on. It is at
most 5 cycles, or 6 when the node still holds three forwarded words accepted
before the request. A read of ``COEF`` or ``RESIDUAL_POWER`` takes up to 4
cycles more, and a read of ``RESIDUAL_RE`` or ``RESIDUAL_IM`` can also wait
for the accumulator (section 6).

4.3 Framing
-----------

Framing is restored from the header bit. A data word that arrives outside a
packet is discarded. A header that arrives before the current packet's data
words are complete ends that packet. A local request cut short in this way is
discarded without a response. A forwarded packet cut short has already passed
its words on, and the next node discards it by the same rule.

5 Registers
===========

Registers are 32 bits wide and addressed by word. Reads of unmapped addresses
return 0, and writes to read-only or unmapped addresses are ignored. Both are
still answered. A write keeps only the register's defined bits, and undefined
bits read as 0. Reset values apply after every release of ``rst_core_n``.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - R
     - 0x424D4301
     - block identifier
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - bit 0 freeze
   * - 0x002
     - ``STEP``
     - RW
     - 1
     - bits 3:0 step shift s (μ = 2^-s)
   * - 0x003
     - ``EPOCH_LENGTH``
     - RW
     - 7
     - bits 7:0 sets per epoch minus one
   * - 0x004
     - ``POWER_FLOOR``
     - RW
     - 64
     - bits 31:0, unsigned
   * - 0x005 to 007
     - ``MASK0`` to 2
     - RW
     - 0
     - bit i masks pair 32·r + i
   * - 0x008
     - ``STATUS``
     - R
     - 0
     - see below
   * - 0x100 + p
     - ``COEF``
     - R
     -
     - coefficient of pair p, real part in 31:16
   * - 0x200 + p
     - ``RESIDUAL_RE``
     - R
     - 0
     - Σ Re e·conj(u) of pair p
   * - 0x300 + p
     - ``RESIDUAL_IM``
     - R
     - 0
     - Σ Im e·conj(u) of pair p
   * - 0x400 + p
     - ``RESIDUAL_POWER``
     - R
     - 0
     - Σ \|u\|² of pair p

The tables run over p = 0 to 95, and addresses 0x160 to 0x1FF and the like are
unmapped. ``COEF`` reads 1 + j0 (0x40000000) after initialization.

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0
     - initialization after core reset has ended
   * - 1
     - an epoch is between its sets: set when a set completes that is not its epoch's last, cleared when the epoch's last set completes or a band reset abandons the epoch
   * - 15:8
     - completed epochs, modulo 256
   * - 31:16
     - completed sets, modulo 65,536

A set completes in the cycle in which its last pair is accumulated, which is
cycle E of section 3 for an epoch's last set. Bits 1, 15:8 and 31:16 change
together at the edge that starts that cycle.

The residual registers return the sums of the last completed epoch, copied by
the updater before the next epoch overwrites them. They read 0 until the first
epoch completes.

6 Requests That Meet
====================

The cases below are the ones in which two requests can meet on one address or
resource. Each gives the outcome, or states that the order is free.

.. list-table:: Meeting requests
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Ring read of ``COEF`` or ``RESIDUAL_*`` while the lane or the updater uses the memory
     - The read waits for a cycle in which the lane and the updater leave the read port free. It returns the word as last written before that cycle. The lane reads the accumulator during pass 8 and the updater in every cycle from E + 1 to E + 288, so a ``RESIDUAL_RE`` or ``RESIDUAL_IM`` read waits at most until pass 8 or the update ends, and its latency (section 4.2) is at most 296 cycles, or 297 with three forwarded words held.
   * - Ring read of pair p during the update (cycles E to E + 300)
     - Whether it returns the old or the new epoch's value is free. Outside that window it returns the last completed epoch's value.
   * - Configuration write against the start of an epoch
     - Freeze, step, epoch length, power floor and masks are copied into an active set when pass 1 of an epoch's first set starts, and the active set governs the whole epoch, its update included. A write acknowledged while no set is running applies to the next epoch. A write during an epoch applies to the next epoch. Within 16 cycles of an epoch start the order is free.
   * - Two ring requests for this node
     - They are served one at a time, in arrival order, because the second waits at ``ring_in_ready``.
   * - Response and forwarded packet on ``ring_out``
     - The response leaves between packets, after every forwarded word accepted before its request.
   * - Frame handshake against ``rst_band_n``
     - See section 7. The set in progress is abandoned, and no half is ever both written and read.
   * - Frame handshake against ``rst_core_n``
     - See section 7. Ready frames are kept and read again.
   * - Coefficient stream against ``rst_core_n``
     - The stream stops at once and is not resumed. The next stream is that of the first epoch after reset.
   * - Coefficient stream against ``rst_band_n``
     - A stream already running completes.

7 Resets
========

Each domain has its own active-low reset. Within its own domain a reset is
asserted asynchronously and released through a two-flop synchronizer. The core
sees both edges of ``rst_band_n`` through a two-flop synchronizer of
``clk_core``. After the release of ``rst_core_n`` the core clears all 512
accumulator words and sets every coefficient to 1 + j0 (512 cycles), and
``STATUS`` bit 0 is set when that ends. No port accepts a transfer while the
logic behind it is in reset.

Each count of clock edges after a reset edge in this section holds when that
reset edge meets the setup and hold time of the first clock edge after it;
otherwise the count can be one more.

.. list-table:: Effect of each reset
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_band_n``
     - The band side stops at once and frees both halves. The frame being captured is lost, and no sample is taken while the reset is low. After the release the band side captures nothing until it has seen both acknowledges low. Its first capture goes to half 0 and starts at the first marked sample cycle taken at the sixth rising edge of ``clk_band`` after the release or later (the fourth in test mode), so a mark taken at an earlier edge is passed over. The core sees the assertion and the release at the second rising edge of ``clk_core`` after each. At the edge that shows the assertion it drops both acknowledges and abandons the set in progress. An epoch whose ``coef_epoch`` cycle starts at or before that edge completes with its ``coef_epoch`` and stream, and a later one is abandoned with neither. A stream already running completes. The next set taken is the first set of a new epoch, and it reads half 0. The ring and the registers are not affected.
   * - ``rst_core_n``
     - Every core register returns to its reset value at once, and ``coef_data`` is cleared to 0. ``coef_valid``, ``coef_epoch``, ``ring_in_ready`` and ``ring_out_valid`` fall, so a stream or a ring packet in progress is cut. ``ring_in_ready`` stays low until initialization ends and rises at the 515th rising edge of ``clk_core`` after the release of ``rst_core_n``, or at the 513th in test mode, where the synchronizer is bypassed. The node then discards data words until a header arrives. No set starts before 32 cycles after initialization ends, so a configuration write that waited at ``ring_in_ready`` during initialization applies to the first epoch. The band side keeps its ready frames, and the core reads them again, in capture order. When both halves are ready at the release, the frame in half 0 is read first even if it is the newer one, so the first two sets after the release can be taken in reverse order. A frame that was acknowledged before the reset is not read again.
   * - both
     - Both effects. The core initializes while the band side captures its first frames.

The minimum length of ``rst_band_n`` is 30 ns (three band cycles) and of
``rst_core_n`` 40 ns (three core cycles). Within its own domain every flop
that a reset clears is cleared asynchronously, and each synchronizer needs two
cycles of its own clock to release. A band reset of 30 ns spans at least two
``clk_core`` edges, so the core always sees it. The handshake settles during
the core's initialization, so no longer reset is needed for any clock,
pipeline or handshake.

8 Test Ports
============

``test_mode`` and ``scan_en`` are low in functional operation. Every
flip-flop is a mux-D scan flop, and every clock gate is a
``sky130_fd_sc_hd__sdlclkp`` cell whose test enable is ``scan_en``. Chain 0
holds the band-domain flops and chains 1 to 7 the core-domain flops. No chain
ends on the first stage of a synchronizer. In the RTL ``scan_out`` is tied low,
and the flow stitches the chains. In test mode the reset synchronizers are
bypassed, so the reset pins control the flops directly. Each domain then
takes every reset from its own pin. The sequencer, which a band reset clears
in functional operation, follows ``rst_core_n``, and ``rst_band_n`` reaches
no core flop, so no reset path crosses between the test clocks. The tester
moves a reset like any other input, within its port budget.

9 Timing at the Ports
=====================

Port budgets count from the mean clock arrival at the port registers, in the
functional mode. In the functional mode the test ports and the resets have
25% of their own clock's period (3.333 ns on ``clk_core``, 2.5 ns on
``clk_band``), and in the test modes every port has 25% of the 40 ns period.
Inputs are driven by ``sky130_fd_sc_hd__buf_2``, clock inputs by
``sky130_fd_sc_hd__clkbuf_4``, and outputs drive 20 fF.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Base revision
     - ECO revision
   * - band ports
     - 4.0 ns input
     - 5.0 ns input
   * - ring ports
     - 6.0 ns input, output
     - 6.0 ns input, output
   * - coef ports
     - 5.3 ns output (north)
     - 7.3 ns output (east)

The insertion delay is at most 3.5 ns on ``clk_core`` and 3.0 ns on
``clk_band``, at every corner, because the combiner and the control ring close
their boundary paths against it.

10 Metal-Only Revision
======================

The metal-only revision ``bmc_metal`` is the base revision with two changes
that are made in the metal layers of its routed layout. Its ports, port
budgets and stream timing are those of the base. Both changes apply to the
metal-only revision only, and every other revision keeps bit 39 of the delay
word at 0 and the ``ID`` value of section 5.

Bit 39 of the delay word of region r becomes the region's held flag. It is
set exactly when none of the 32 pairs of region r (pairs 32·r to 32·r + 31)
was stepped in the update, that is, when all 32 of those pairs' coefficient
words in the same stream carry the held flag. The delay word of the
metal-only revision is given in the table below, and its other fields are
those of section 3.

.. list-table:: Delay word of the metal-only revision
   :header-rows: 1

   * - Bits
     - Base revision
     - Metal-only revision
   * - 47
     - 1
     - 1
   * - 46:40
     - region r (0 to 2)
     - region r (0 to 2)
   * - 39
     - 0
     - held flag of region r
   * - 38:0
     - as section 3
     - as section 3

The ``ID`` register tells software which revision it reads. The row below
replaces the ``ID`` row of the register map in the metal-only revision, and
every other register is as in section 5.

.. list-table:: ID register of the metal-only revision
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - R
     - 0x424D4302
     - block identifier of the metal-only revision
