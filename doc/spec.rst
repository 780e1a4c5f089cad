.. ==============================================================================
.. spec.rst    Gostyn-BMC block specification
.. ==============================================================================

==========================================
Gostyn-BMC Band-Mismatch Estimator
==========================================

1 Description
=============

Gostyn-BMC estimates the per-bin correction coefficients that the band combiner
applies when it re-joins the four overlapping 100 MHz complex bands of the
digitizer. It works in the background on live signal, without a test tone.

Snapshots of the four bands are captured together in the band clock domain.
Each set of four 256-sample frames is windowed and transformed by a 256-point
FFT in the core clock domain, and the bins in which neighbouring bands overlap
are compared pair by pair. At the end of every epoch an NLMS updater steps one
complex coefficient per overlap bin pair, fits a delay for each of the three
overlap regions, and streams the results to the combiner. Configuration,
status and residual reads use the chip's 32-bit control ring.

The block is one flat level named ``bmc`` in sky130hd. It holds ten SRAM
macros and about 37,000 placed standard cells. The core clock runs at 75 MHz
and the band clock at 100 MHz. The two clocks are asynchronous.

1.1 Band plan
-------------

Band b lies 224·b bins above band 0, so neighbouring bands share 32 bins. Bin
k of the upper band is bin k + 224 of the lower band. In FFT order this pairs
lower-band bins 96 to 127 with upper-band bins 128 to 159. The 96 bin pairs
are numbered p = 32·r + i, where r = 0 to 2 is the overlap region and i = 0
to 31 the bin within it.

.. table:: Bin pairs of the three overlap regions

   ======  ==============  ===================  ===================
   Region  Pairs           Lower band and bin   Upper band and bin
   ======  ==============  ===================  ===================
   0       0 to 31         band 0, 96 + i       band 1, 128 + i
   1       32 to 63        band 1, 96 + i       band 2, 128 + i
   2       64 to 95        band 2, 96 + i       band 3, 128 + i
   ======  ==============  ===================  ===================

A set is one 256-sample frame from each band, captured in the same sample
cycles. An epoch is a configured number of sets, 1 to 256.

1.2 Parameters
--------------

.. table:: Parameters of ``bmc``

   ===============  =======  ================================================
   Parameter        Default  Meaning
   ===============  =======  ================================================
   ``PIPES``        2        Butterfly pipes (1 or 2). One pipe gives eight
                             macros and about half the throughput.
   ``NODE_ADDRESS`` 5        Ring node address (4 bits)
   ===============  =======  ================================================

2 Interfaces
============

The ports are listed below by interface. The port names and prefixes are
fixed, because the sign-off limits match on them. Every output is driven by a
register, and no path runs from an input port to an output port without a
register.

.. table:: Ports

   =======================  ===  =====  =============  ======================
   Port                     Dir  Width  Clock          Edge
   =======================  ===  =====  =============  ======================
   ``clk_band``             in   1                     west, middle
   ``rst_band_n``           in   1      asynchronous   west
   ``band_mark``            in   1      ``clk_band``   west
   ``band0_sample`` to 3    in   24     ``clk_band``   west
   ``band0_valid`` to 3     in   1      ``clk_band``   west
   ``clk_core``             in   1                     south, middle
   ``rst_core_n``           in   1      asynchronous   south
   ``ring_in_data``         in   32     ``clk_core``   south
   ``ring_in_valid``        in   1      ``clk_core``   south
   ``ring_in_ready``        out  1      ``clk_core``   south
   ``ring_out_data``        out  32     ``clk_core``   south
   ``ring_out_valid``       out  1      ``clk_core``   south
   ``ring_out_ready``       in   1      ``clk_core``   south
   ``coef_data``            out  48     ``clk_core``   north (east after ECO)
   ``coef_valid``           out  1      ``clk_core``   north (east after ECO)
   ``coef_epoch``           out  1      ``clk_core``   north (east after ECO)
   ``test_mode``            in   1      static         south
   ``scan_en``              in   1      both           south
   ``scan_in``              in   8      both           south
   ``scan_out``             out  8      both           south
   =======================  ===  =====  =============  ======================

2.1 Band ports
--------------

A band sample carries I in bits 23 to 12 and Q in bits 11 to 0, both two's
complement. The four bands are produced in lockstep. A sample cycle is a
``clk_band`` cycle in which all four ``bandN_valid`` inputs are high. Samples
of other cycles are ignored.

``band_mark`` is the combiner's sample phase reference. It must be high in
exactly every eighth sample cycle, in the cycles whose sample index in the
combiner's own count is a multiple of 8. A capture starts only in a sample
cycle with ``band_mark`` high. A frame that started n samples away from the
combiner's phase would turn the ratio of the paired bins by 7n/8 of a turn,
because the bands sit 224 bins apart. Tying the start to the combiner's mark
keeps every set, and every coefficient, in the combiner's phase across resets
of either domain.

2.2 Coefficient stream
----------------------

The stream has no ready, so the combiner takes every word. ``coef_epoch`` is
high for one cycle, in the cycle in which the epoch's last bin pair is
accumulated. Call that cycle E. The coefficient word of pair p follows with
``coef_valid`` high in cycle E + 12 + 3·p, for every p from 0 to 95, so the
first word arrives exactly 12 cycles after the marker. The delay word of region
r follows in cycle E + 336 + 3·r. ``coef_valid`` is low in every other cycle,
and ``coef_data`` then holds its last value.

Every epoch end sends all 96 coefficient words and the three delay words. A
pair that was not stepped (masked, frozen, or below the power floor) sends its
stored coefficient with the held flag set, so the combiner always switches to
a complete and current set.

.. table:: Stream word (``coef_data``)

   =======  ==========================  ===========================
   Bits     Coefficient word            Delay word
   =======  ==========================  ===========================
   47       0                           1
   46:40    pair p (0 to 95)            region r (0 to 2)
   39       held                        0
   38:32    epoch number, modulo 128    epoch number, modulo 128
   31:16    coefficient real part       region delay
   15:0     coefficient imaginary part  0
   =======  ==========================  ===========================

The epoch number counts completed epochs since the release of ``rst_core_n``,
starting at 0. Coefficients are signed Q2.14 (1 + j0 is 16384 and 0). The
region delay is signed, in units of 1/256 sample (section 4.6).

2.3 Control ring
----------------

The ring carries 32-bit words with a valid/ready handshake on each side. A word
moves when valid and ready are both high at a rising edge of ``clk_core``. Bit
31 of every word marks a header. A packet is one header and the number of data
words that its length field gives.

.. table:: Header word

   =======  ===========  =================================================
   Bits     Field        Meaning
   =======  ===========  =================================================
   31       header       1
   30:27    destination  node address
   26:23    source       node address of the sender
   22:20    opcode       0 read, 1 write, 2 read response, 3 write
                         acknowledge, 4 to 7 reserved
   19:18    length       data words that follow (0 to 3)
   17:12    tag          returned unchanged in the response
   11:0     address      register word address
   =======  ===========  =================================================

A data word has bit 31 low and carries 16 bits in bits 15 to 0. Bits 30 to 16
are sent as zero and ignored on receipt. A 32-bit register value travels as two
data words, bits 31 to 16 first.

.. table:: Packets

   ==================  =======  ======  =================================
   Packet              Opcode   Length  Data words
   ==================  =======  ======  =================================
   Read request        0        0       none
   Write request       1        2       value bits 31:16, then 15:0
   Read response       2        2       value bits 31:16, then 15:0
   Write acknowledge   3        0       none
   ==================  =======  ======  =================================

A packet whose destination is not ``NODE_ADDRESS`` is forwarded to
``ring_out`` unchanged, word by word and in order. A request for this node is
consumed and answered with one response, whose destination is the request's
source, whose source is ``NODE_ADDRESS``, and whose tag and address are the
request's. A write takes effect when its second data word is accepted, and its
acknowledge is sent after that. Packets for this node with another opcode, or
with a length that does not match the opcode, are consumed without a response.

Framing is restored from the header bit. A data word that arrives outside a
packet is discarded. A header that arrives before the current packet's data
words are complete ends that packet. A local request cut short in this way is
discarded without a response. A forwarded packet cut short has already passed
its words on, and the next node discards it by the same rule.

The node sends its own responses only between packets, never inside a
forwarded packet. When a response and a forwarded header are ready together,
the response goes first. The node holds at most one response. While a
response waits, a further local request waits at ``ring_in_ready``. Forwarding
moves one word per cycle when ``ring_out_ready`` is high.

2.4 Test ports
--------------

``test_mode`` and ``scan_en`` are low in functional operation. Every
flip-flop is a mux-D scan flop, and every clock gate is a
``sky130_fd_sc_hd__sdlclkp`` cell whose test enable is ``scan_en``. Chain 0
holds the band-domain flops and chains 1 to 7 the core-domain flops. No chain
ends on the first stage of a synchronizer. In the RTL ``scan_out`` is tied low,
and the flow stitches the chains. In test mode the reset synchronizers are
bypassed, so the reset pins control the flops directly.

3 Registers
===========

Registers are 32 bits wide and addressed by word. Reads of unmapped addresses
return 0, and writes to read-only or unmapped addresses are ignored. Both are
still answered. Reset values apply after every release of ``rst_core_n``.

.. table:: Register map

   =============  ==================  ======  ======  ==============================
   Address        Name                Access  Reset   Contents
   =============  ==================  ======  ======  ==============================
   0x000          ``ID``              R       see     0x424D4301
   0x001          ``CONTROL``         RW      0       bit 0 freeze
   0x002          ``STEP``            RW      1       bits 3:0 step shift s
                                                      (μ = 2^-s)
   0x003          ``EPOCH_LENGTH``    RW      7       bits 7:0 sets per epoch
                                                      minus one
   0x004          ``POWER_FLOOR``     RW      64      bits 31:0, unsigned
   0x005 to 007   ``MASK0`` to 2      RW      0       bit i masks pair 32·r + i
   0x008          ``STATUS``          R               bit 0 initialized,
                                                      bit 1 epoch in progress,
                                                      bits 15:8 completed epochs
                                                      modulo 256, bits 31:16
                                                      completed sets modulo 65536
   0x100 + p      ``COEF``            R               coefficient of pair p,
                                                      real part in 31:16
   0x200 + p      ``RESIDUAL_RE``     R               Σ Re e·conj(u) of pair p
   0x300 + p      ``RESIDUAL_IM``     R               Σ Im e·conj(u) of pair p
   0x400 + p      ``RESIDUAL_POWER``  R               Σ |u|² of pair p
   =============  ==================  ======  ======  ==============================

Unused bits of a writable register read as 0. For the tables, p runs from 0
to 95, and addresses 0x160 to 0x1FF and the like are unmapped.

The residual registers return the sums of the last completed epoch, as copied
by the updater before the next epoch overwrites them (section 4.5). They read
0 until the first epoch completes.

3.1 Configuration and the epoch boundary
----------------------------------------

Freeze, step, epoch length, power floor and masks are copied into an active
set when pass 1 of an epoch's first set starts, and the active set governs the
whole of that epoch, including its update. A write that is acknowledged while
the block waits for frames with no epoch in progress applies to the next
epoch. A write during an epoch applies to the next epoch, or to the one after
it when it commits in the same cycle as the copy. The order of a write and an
epoch start that fall within 16 cycles of each other is therefore free.

4 Function
==========

4.1 Capture
-----------

The band side writes the four snapshot buffers in lockstep. Each 512x32
buffer holds two frames, half 0 in words 0 to 255 and half 1 in words 256 to
511. Word 256·h + n holds sample n of the frame in half h, with the sample in
bits 23 to 0 and zeros above.

A capture fills the halves in turn, starting with half 0 after the release of
``rst_band_n``. It starts in a sample cycle with ``band_mark`` high, when the
half is free and the band side has seen both acknowledges low since its own
reset, and it takes the next 256 sample cycles. The band side then raises
frame-ready for that half. The core acknowledges a half once pass 1 has read
it. When the band side sees the acknowledge, it lowers frame-ready. The half
is free again when frame-ready is low and the band side sees its acknowledge
low. Ready and acknowledge each cross through a two-flop synchronizer.

The band side produces a frame every 256 sample cycles, far faster than the
core takes sets, so samples arriving while no half is free are dropped. A set
therefore covers four frames of the same 256 sample cycles, and the sets of an
epoch are not contiguous in time.

4.2 Window
----------

Sample n of a frame (n = 0 to 255) is windowed with the Hann window held in
a 256-entry table of 15-bit unsigned values.

.. code-block:: text

   w[n]   = floor(32767 · (1 − cos(2πn/256)) / 2 + 0.5)
   x_re[n] = (I[n] · w[n]) >>> 11
   x_im[n] = (Q[n] · w[n]) >>> 11

Here ``>>>`` is an arithmetic right shift, which rounds towards minus
infinity, and it is used for every right shift in this specification. The
windowed words are 16-bit signed.

4.3 FFT
-------

The FFT is a radix-2 decimation in frequency over 8 passes, with natural
input order and bit-reversed output, and every pass scales by one half. Pass
q (q = 1 to 8) has span h = 2^(8−q). It pairs each point a whose bit (8 − q)
is 0 with point b = a + h, and uses twiddle index t = (a mod h) · 2^(q−1).

.. code-block:: text

   W_re[t] = floor(16384 · cos(2πt/256) + 0.5)       t = 0 to 127
   W_im[t] = floor(−16384 · sin(2πt/256) + 0.5)
   s      = x[a] + x[b]                              17-bit
   d      = x[a] − x[b]                              17-bit
   x'[a]  = s >>> 1
   x'[b].re = sat16((d.re · W_re − d.im · W_im) >>> 15)
   x'[b].im = sat16((d.re · W_im + d.im · W_re) >>> 15)

sat16 clamps to −32768 and 32767. After pass 8, point n holds bin
bitrev8(n), and bin k is the DFT Σ x[n]·e^(−j2πkn/256) scaled by 1/256.
In pass 8 the twiddle is 1, so both outputs are (a ± b) >>> 1 and no
multiply is needed. Pass 8 is pruned to the butterflies whose bins the lane
needs: the top output of the butterfly at point bitrev8(96 + i) gives bin
96 + i, and the bottom output of the butterfly at point bitrev8(i) gives bin
128 + i. Band 0 and band 3 need 32 butterflies each, and bands 1 and 2 need
64.

4.4 Correlation lane
--------------------

For pair p, with lower-band bin l, upper-band bin u and the current
coefficient c from the coefficient table, the lane computes the following.

.. code-block:: text

   cu.re = (c.re · u.re − c.im · u.im) >>> 14
   cu.im = (c.re · u.im + c.im · u.re) >>> 14
   e.re  = sat16(l.re − cu.re)
   e.im  = sat16(l.im − cu.im)
   g.re  = (e.re · u.re + e.im · u.im) >>> 9
   g.im  = (e.im · u.re − e.re · u.im) >>> 9
   g.pw  = (u.re · u.re + u.im · u.im) >>> 9

The accumulator holds three 32-bit signed words per pair: power at word 3p,
real part at 3p + 1 and imaginary part at 3p + 2. The first set of an epoch
writes g into them, and every later set adds g to them. Every term is at most
2^22 in magnitude, so 256 sets reach at most 2^30 and no sum can overflow a
32-bit word. The adds therefore need no saturation.

4.5 Updater
-----------

At the end of each epoch the updater takes the pairs in order p = 0 to 95.
For each pair it reads the power P, the sums R and I and the coefficient c,
copies R and I to accumulator words 288 + 2p and 289 + 2p and P to
coefficient-table word 128 + p for the residual registers, writes the new
coefficient, and sends the coefficient word. The pair is held, and keeps c, if
the block is frozen, if the pair is masked, if P is 0, or if P is below the
power floor. Otherwise the step is as follows.

.. code-block:: text

   k      = floor(log2(P))                           0 to 30
   m      = floor(P · 2^(8−k))                       256 to 511
   r      = floor(2^24 / m)                          17 bits
   t.re   = (R · r) >>> (k + 2 + s)
   t.im   = (I · r) >>> (k + 2 + s)
   c'.re  = sat16(c.re + t.re)
   c'.im  = sat16(c.im + t.im)

This is c' = c + μ · Σe·conj(u) / Σ|u|² with μ = 2^−s, the power normalized
to a 9-bit mantissa and its reciprocal taken from a 256-entry table.

4.6 Delay fit
-------------

After the coefficients of a region are updated, the updater forms the sum of
the phase steps between neighbouring bins from the new coefficients (held ones
included), a_i = c'(32r + i).

.. code-block:: text

   D.re = Σ (a_i.re · a_(i−1).re + a_i.im · a_(i−1).im) >>> 16    i = 1 to 31
   D.im = Σ (a_i.im · a_(i−1).re − a_i.re · a_(i−1).im) >>> 16

Each term is shifted before it is added. The angle of D is found by a
vectoring CORDIC on 24-bit signed x and y, with angles in units of 2^−16 of a
turn.

.. code-block:: text

   x = D.re, y = D.im, z = 0
   if x < 0:  x = −x, y = −y, z = 32768
   for j = 0 to 13 (x, y and z updated together from their old values):
       if y >= 0:  x = x + (y >>> j), y = y − (x >>> j), z = z + A[j]
       else:       x = x − (y >>> j), y = y + (x >>> j), z = z − A[j]
   A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1
   delay = (−z) modulo 2^16, as a 16-bit signed number

A delay of τ samples turns the coefficient by −2πτ/256 per bin, so the delay
word gives τ in units of 1/256 sample. The table A holds
floor(atan(2^−j) · 65536 / 2π + 0.5).

4.7 Reset and initialization
----------------------------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer. SRAM contents survive no reset on
their own terms, so after the release of ``rst_core_n`` the core clears all
512 accumulator words and sets coefficient-table words 0 to 95 to 1 + j0 and
words 96 to 255 to 0. This takes 512 cycles, and ``STATUS`` bit 0 is set when
it ends.

.. table:: Effect of each reset

   ==================  ==========================================================
   Reset               Effect
   ==================  ==========================================================
   ``rst_band_n``      The band side stops at once and frees both halves. The
                       frame being captured is lost and the band ports accept
                       no sample while the reset is low. After the release the
                       band side captures nothing until it has seen both
                       acknowledges low, and then starts with half 0 at the
                       next mark. The core sees the reset through its own
                       synchronizer, asserted at once and released two core
                       cycles after ``rst_band_n``. It drops both acknowledges
                       at once and abandons the set and the epoch in progress,
                       with no ``coef_epoch`` and no stream for that epoch. An
                       epoch-end stream already running completes. The next
                       set taken is the first set of a new epoch, and it reads
                       half 0. The ring and the registers are not affected.
   ``rst_core_n``      Every core register returns to its reset value at once.
                       ``coef_valid``, ``coef_epoch``, ``ring_in_ready`` and
                       ``ring_out_valid`` fall, so a stream or a ring packet in
                       progress is cut. After the release the node discards
                       data words until a header arrives, forwards packets for
                       other nodes, and holds local requests at
                       ``ring_in_ready`` until initialization ends. No frame
                       is acknowledged before then. The band side keeps its
                       ready frames, and the core reads them again, starting
                       with half 0.
   both                Both effects. The core initializes while the band side
                       captures its first frames.
   ==================  ==========================================================

The minimum length of ``rst_band_n`` is 30 ns (three band cycles) and of
``rst_core_n`` 40 ns (three core cycles). Every flop that a reset clears is
cleared asynchronously, each synchronizer needs two cycles of its own clock
to release, and the handshake settles during the core's initialization, so
no longer reset is needed for any clock, pipeline or handshake.

5 Schedule
==========

5.1 Set sequence
----------------

Pipe 0 transforms bands 0 and 2 as its frames X and Y, and pipe 1 bands 1 and
3. Each pipe holds both frames in place in its two 256x32 work banks. Point n
of a frame lies in bank parity(n), the exclusive OR of its eight bits, at word
{frame, n[7:1]}. The two points of a radix-2 butterfly differ in one bit, so
they always lie in different banks, and each bank does one read on port 1 and
one write on port 0 per butterfly.

.. table:: Set period with two pipes

   ==============================================================  ======
   Phase                                                           Cycles
   ==============================================================  ======
   Pass 1 of X and Y, interleaved, reading the snapshot buffers    256
   Passes 2 to 7, X and Y alternating, 128 butterflies each        1,536
   Pass 8, paced by the lane, 96 pairs at three cycles each        288
   Pipeline fill and drain                                         about 20
   Set period                                                      about 2,100
   ==============================================================  ======

A snapshot buffer gives one read per cycle, so in pass 1 each pipe alternates
between its two frames and still completes one butterfly per cycle. Passes
alternate between X and Y, so a pass never reads a word that the same
frame's previous pass is still writing. The half is acknowledged when pass 1
has read it. The next set's pass 1 starts when the current set's pass 8 has
made its last work-bank access.

In pass 8, region 0 pairs pipe 0's X with pipe 1's X. During it pipe 1 also
computes band 1's bins 96 to 127 and writes them back to its work banks on
port 0. Regions 1 and 2 follow during the Y passes, and region 1 reads the
stored band-1 bins on port 0 of pipe 1's banks.

With one pipe (``PIPES`` = 1) a set runs as two rounds, bands 0 and 1 and then
bands 2 and 3, and the design has eight macros. Round 1's pass 8 serves region
0 and stores band 1's bins 96 to 127 in the pipe's work banks. During round
2's pass 1 those 32 bins are copied to accumulator words 480 to 511, while the
work banks' read ports and the accumulator are idle. In round 2's pass 8 the
pairs of region 1 take four cycles each, because the stored bin is a fourth
accumulator read, and region 2 pairs take three. The set period is about
3,900 cycles against a limit of 4,400.

5.2 Lane pipeline
-----------------

A pair enters every three cycles, and the accumulator has one write port, so a
pair's three writes fall in cycles that differ modulo 3. The path from the
work-bank read to the last accumulator write takes 9 cycles.

.. table:: Lane schedule of one pair

   =====  ==================================================================
   Cycle  Step
   =====  ==================================================================
   0      work-bank address taken by the SRAM
   1      read data registered
   2      final butterfly add and subtract
   3      partial products of c·u and |u|²
   4      e = l − c·u summed and saturated, |u|² summed, power word read
   5      partial products of e·conj(u), power word added, real word read
   6      e·conj(u) summed, power word written, real word added, imaginary
          word read
   7      real word written, imaginary word added
   8      imaginary word written
   =====  ==================================================================

5.3 Epoch-end schedule
----------------------

The updater starts in the cycle after ``coef_epoch`` and reads three
accumulator words per pair. Its first coefficient word leaves 12 cycles after
the marker, within the bound of 14. Pairs follow every three cycles, so the
96 words take 288 cycles, and the next set's pass 8 is at least 1,792 cycles
away. The updater reads every pair, masked ones included, so masks cannot
delay the first word.

6 Timing
========

.. table:: Clocks

   =============  ==============  ===========  =====  =====  =============
   Clock          Functional      Test modes   Setup  Hold   Insertion cap
   =============  ==============  ===========  =====  =====  =============
   ``clk_core``   13.333 ns       40 ns        0.40   0.05   3.5 ns
   ``clk_band``   10.0 ns         40 ns        0.30   0.05   3.0 ns
   =============  ==============  ===========  =====  =====  =============

Setup uncertainty is 3% of the period, and all figures are in ns. The
sign-off modes are ``func`` (``test_mode`` 0, ``scan_en`` 0), ``shift``
(1, 1) and ``capture`` (1, 0), with both clocks at 25 MHz in the test modes.
Timing is signed off at ss_100C_1v60 with maximum RC and at ff_n40C_1v95 with
minimum RC, with 5% OCV on cells and nets and 10% on the SRAMs, whose Liberty
is typical only. Figures that rest on the SRAM view are estimates.

.. table:: Port budgets (func, from the mean clock arrival at the registers)

   ===============  ======================  ==========================
   Ports            Base revision           ECO revision
   ===============  ======================  ==========================
   band ports       4.0 ns input            5.0 ns input
   ring ports       6.0 ns input, output    6.0 ns input, output
   coef ports       5.3 ns output (north)   7.3 ns output (east)
   ===============  ======================  ==========================

In the test modes every port has 25% of the 40 ns period. Inputs are driven
by ``sky130_fd_sc_hd__buf_2``, clock inputs by ``sky130_fd_sc_hd__clkbuf_4``,
and outputs drive 20 fF.

The only crossings are frame-ready, its acknowledge, and each domain's reset
as seen by the other. Each is a two-flop synchronizer bounded by a 10 ns
maximum delay. Sample data crosses inside the snapshot SRAMs, whose port 0 runs
on ``clk_band`` and port 1 on ``clk_core``. A half is written and read in
disjoint intervals that the handshake separates.

7 Physical design
=================

7.1 Outline and macros
----------------------

Utilization counts standard cells and macros over the core area. The outline
is the 1.6:1 rectangle, wide side horizontal, at which the first synthesized
netlist gives 45%. The ten macros take 2.376 mm² (five 683.1 x 416.54 µm and
five 479.78 x 397.5 µm). The four snapshot buffers stacked at the west edge
are 1,666 µm tall, so five channels of at least 60 µm need a core at least
1,966 µm tall.

The macros follow the data flow from west to east. The snapshot buffers form
the west column, south to north ``u_snap0`` (R0), ``u_snap2`` (MX),
``u_snap1`` (R0) and ``u_snap3`` (MX), so that the port-1 read data of
``u_snap0`` and ``u_snap2`` face one channel, read by pipe 0, and those of
``u_snap1`` and ``u_snap3`` another, read by pipe 1. Pipe 0 and its banks
take the southern half of the centre and pipe 1 the northern half, with both
pipes' read sides facing a central band that holds the butterflies and the
lane. The accumulator sits east of centre on the south side and the
coefficient table in the north-east corner, beside the updater, which is next
to both the north and the east edge.

Signals use met1 to met4, and met5 carries power straps only.

7.2 Clocks and power
--------------------

The core clock enters at the middle of the south edge and the band clock at
the middle of the west edge. Both trees meet their insertion delay caps at the
slow corner, with the SRAM clock pins balanced against the register leaves.

The grid has met1 rails, met4 straps and met5 straps running east to west over
the macros, joined to the macro rings. Supplies are fed at the west and east
ends of the met5 straps. Static IR drop is at most 3% of the supply (54 mV at
1.8 V) on each rail, with 5 mW added for each macro.
