.. ==============================================================================
.. spec.rst    Gostyn-BMC block specification
.. ==============================================================================

==============================
Gostyn-BMC Block Specification
==============================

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

.. list-table:: Bin pairs of the three overlap regions
   :header-rows: 1

   * - Region
     - Pairs
     - Lower band and bin
     - Upper band and bin
   * - 0
     - 0 to 31
     - band 0, 96 + i
     - band 1, 128 + i
   * - 1
     - 32 to 63
     - band 1, 96 + i
     - band 2, 128 + i
   * - 2
     - 64 to 95
     - band 2, 96 + i
     - band 3, 128 + i

A set is one 256-sample frame from each band, captured in the same sample
cycles. An epoch is a configured number of sets, 1 to 256.

1.2 Parameters
--------------

.. list-table:: Parameters of ``bmc``
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``PIPES``
     - 2
     - Butterfly pipes (1 or 2). One pipe gives eight macros and about half the throughput.
   * - ``GRADE``
     - 75
     - Structure of the core clock's speed grade: 75 builds the released
       structure, 90 the 90 MHz speed grade's (section 7)
   * - ``NODE_ADDRESS``
     - 5
     - Ring node address (4 bits)

2 Interfaces
============

The ports, the band capture rules seen at the ports, the coefficient stream,
the control ring protocol, the register map, the cases in which requests meet,
and the effect of each reset are specified in the Gostyn-BMC Interface
Specification. The sections below give the function behind them.

3 Function
==========

3.1 Capture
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

The core takes the ready half whose frame-ready it saw rise first, so sets
are taken in capture order. A half counts as ready from the rise of its
frame-ready, as seen through the synchronizer, until the core acknowledges it.
When both frame-ready signals are seen to rise in the same cycle, which
happens only when both halves are ready at the release of ``rst_core_n``, half
0 is taken first. That set and the next can then be out of capture order, and
every later set is in order.

The band side produces a frame every 256 sample cycles, far faster than the
core takes sets, so samples arriving while no half is free are dropped. A set
therefore covers four frames of the same 256 sample cycles, and the sets of an
epoch are not contiguous in time.

3.2 Window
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

3.3 FFT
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

3.4 Correlation lane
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

3.5 Updater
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

This is c' = c + μ · Σe·conj(u) / Σ\|u\|² with μ = 2^−s, the power normalized
to a 9-bit mantissa and its reciprocal taken from a 256-entry table.

3.6 Delay fit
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

3.7 Initialization
------------------

SRAM contents survive no reset on their own terms, so after the release of
``rst_core_n`` the core writes all 512 accumulator words to 0, and
coefficient-table words 0 to 95 to 1 + j0 and words 96 to 255 to 0, through
port 0. This takes 512 cycles. Until it ends, local ring requests wait and no
frame is acknowledged. The first set starts no earlier than 32 cycles after
initialization ends, so that a configuration write held at the ring input
during initialization is applied before the first epoch copies its settings.

4 Schedule
==========

4.1 Set sequence
----------------

Pipe 0 transforms bands 0 and 2 as its frames X and Y, and pipe 1 bands 1 and
3. Each pipe holds both frames in place in its two 256x32 work banks. Point n
of a frame lies in bank parity(n), the exclusive OR of its eight bits, at word
{frame, n[7:1]}. The two points of a radix-2 butterfly differ in one bit, so
they always lie in different banks, and each bank does one read on port 1 and
one write on port 0 per butterfly.

.. list-table:: Set period with two pipes
   :header-rows: 1

   * - Phase
     - Cycles
   * - Pass 1 of X and Y, interleaved, reading the snapshot buffers
     - 256
   * - Passes 2 to 7, X and Y alternating, 128 butterflies each
     - 1,536
   * - Pass 8, paced by the lane, 96 pairs at three cycles each
     - 288
   * - Pipeline fill and drain
     - about 20
   * - Set period
     - about 2,100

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

4.2 Lane pipeline
-----------------

A pair enters every three cycles, and the accumulator has one write port, so a
pair's three writes fall in cycles that differ modulo 3. The path from the
work-bank read to the last accumulator write takes 9 cycles.

.. list-table:: Lane schedule of one pair
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - work-bank address taken by the SRAM
   * - 1
     - read data registered
   * - 2
     - final butterfly add and subtract
   * - 3
     - partial products of c·u and \|u\|²
   * - 4
     - e = l − c·u summed and saturated, \|u\|² summed, power word read
   * - 5
     - partial products of e·conj(u), power word added, real word read
   * - 6
     - e·conj(u) summed, power word written, real word added, imaginary word read
   * - 7
     - real word written, imaginary word added
   * - 8
     - imaginary word written

4.3 Epoch-end schedule
----------------------

The updater starts in the cycle after ``coef_epoch`` and reads three
accumulator words per pair. Its first coefficient word leaves 12 cycles after
the marker, within the bound of 14. Pairs follow every three cycles, so the
96 words take 288 cycles, and the next set's pass 8 is at least 1,792 cycles
away. The updater reads every pair, masked ones included, so masks cannot
delay the first word.

5 Timing
========

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional
     - Test modes
     - Setup
     - Hold
     - Insertion cap
   * - ``clk_core``
     - 13.333 ns
     - 40 ns
     - 0.40
     - 0.05
     - 3.5 ns
   * - ``clk_band``
     - 10.0 ns
     - 40 ns
     - 0.30
     - 0.05
     - 3.0 ns

Setup uncertainty is 3% of the period, and all figures are in ns. The
sign-off modes are ``func`` (``test_mode`` 0, ``scan_en`` 0), ``shift``
(1, 1) and ``capture`` (1, 0), with both clocks at 25 MHz in the test modes.
Timing is signed off at ss_100C_1v60 with maximum RC and at ff_n40C_1v95 with
minimum RC, with 5% OCV on cells and nets and 10% on the SRAMs, whose Liberty
is typical only. Figures that rest on the SRAM view are estimates.

The port budgets, drivers and loads are those of the Gostyn-BMC Interface
Specification, section 9.

The only crossings are frame-ready, its acknowledge, and the band reset as the
core sees it. Each is a two-flop synchronizer of the receiving clock, bounded
by a 10 ns maximum delay. The core's copy of the band reset takes
``rst_band_n`` as data and is cleared by the core reset alone, so every path
from it is a timed ``clk_core`` path. The sequencer sees both edges of
``rst_band_n`` at the second ``clk_core`` edge after them, or at the third
when an edge of ``rst_band_n`` falls inside the setup and hold window of the
first (Gostyn-BMC Interface Specification, section 7). An epoch whose
``coef_epoch`` cycle starts at or before the edge that shows the assertion
completes with its ``coef_epoch`` and stream, and a later one is abandoned.

Sample data crosses inside the snapshot SRAMs, whose port 0 runs on
``clk_band`` and port 1 on ``clk_core``. A half is written and read in
disjoint intervals that the handshake separates.

6 Physical design
=================

6.1 Outline and macros
----------------------

Utilization counts standard cells and macros over the core area. The outline
is the 1.6:1 rectangle, wide side horizontal, at which the first synthesized
netlist gives 45%. The ten macros take 2.376 mm² (five 683.1 x 416.54 µm and
five 479.78 x 397.5 µm). The four snapshot buffers stacked at the west edge
are 1,666 µm tall, so five channels of at least 60 µm need a core at least
1,966 µm tall.

The frozen outline gives a core 1,925.76 µm tall, which leaves 259.6 µm beside
the snapshot column. An SRAM's top edge is held 0.8 µm above a multiple of
6.9 µm, so the channels between the buffers can be 59.56 or 66.46 µm. The three
channels between them take 66.46 µm, the narrowest step of at least 60 µm, and
leave 28.78 µm to the south core edge and 31.44 µm to the north. Channels of
59.56 µm would widen those gaps to about 40 µm and break the 60 µm rule between
the buffers. The gaps are therefore narrower than the plan's 60 µm. Each faces
the port-0 edge of one buffer (``u_snap0`` to the south and ``u_snap3`` to the
north), which carries its write data, write mask and two address bits. In run
R10 the south gap held 17 logic cells and 17 diodes besides taps and fill and
was crossed by 48 nets, with 3.6 mm of met1 and 2.5 mm of met3, and the north
gap held 26 cells and 20 diodes and was crossed by 58 nets, with 2.4 mm of met1
and 2.9 mm of met3. Every macro keeps at least 28 µm to the north and south
core edges and 60 µm elsewhere, which the floorplan check holds.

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

6.2 Clocks and power
--------------------

The core clock enters at the middle of the south edge and the band clock at
the middle of the west edge. Both trees must meet their insertion delay caps
at the slow corner, with the SRAM clock pins balanced against the register
leaves.

Each tree is built by the flow's own script from the floorplan. A trunk cell
beside the pin drives a wire to the centre of the clock's registers, where
tap cells each drive up to eight branch buffers, sorted by direction. Where a
clock has taps, the trunk and the taps are inverters (``clkinv_16`` and
``clkinv_8``), since an inverter switches in about half the time of a buffer
of the same drive. Every clock gate and every SRAM clock pin has a branch of
its own, and the ungated registers are cut into regions of about 100 with a
branch each. A branch of ungated registers and a gate of 30 registers or fewer
drive leaf buffers of about 20 registers directly. Below a larger gate, which
is cloned once for each 100 registers, the tree builder adds a root and leaf
level. Branches are balanced at the slow corner by pad buffers at their
inputs, towards the latest branch, and SRAM clock pins by pad buffers towards
the mean of the register leaves.

The grid has met1 rails, met4 straps and met5 straps running east to west over
the macros, joined to the macro rings. Supplies are fed at the west and east
ends of the met5 straps. Static IR drop is at most 3% of the supply (54 mV at
1.8 V) on each rail, with 5 mW added for each macro.

6.3 Design freeze
-----------------

The RTL is frozen at commit 3abac57, the last change to ``rtl/``. The
outline that 45% starting utilization gave with two pipes is a die of
3,103.16 x 1,947.52 µm (6.044 mm²) with a core of 3,082.92 x 1,925.76 µm
(45.02% at the first synthesis). From the freeze on, an RTL change needs a
reason from a sign-off report, a review finding or a failing test.

6.4 Port-retargeting revision
-----------------------------

Both revisions ship. The ECO revision ``bmc_eco`` is made from the routed
base by a script. The coefficient stream moves from the north edge to the
east edge, where the combiner of the next chip floorplan faces the block, and
the band and coefficient budgets change as in section 9 of the Gostyn-BMC
Interface Specification. The logic, the clock tree, the macros and every
other pin keep the base's place.

The registers that drive the stream lie between y = 1,074 and 1,316 µm in the
base layout. The east pins therefore take 0.54 to 0.69 of the edge's height
(1,052 to 1,344 µm), bit 0 of ``coef_data`` at the south end and
``coef_epoch`` at the north end. At a pitch of about 5.8 µm the 50 pins sit
on every eighth or ninth met3 track. The ECO may add or move at most 1,000
cells, and a flop that moves stays on its clock leaf and its scan chain.

6.5 One-pipe derivative
-----------------------

The derivative ``bmc_one_pipe`` is the frozen RTL with ``PIPES`` = 1, so it
has one butterfly pipe and eight macros. Its ports, register map, clocks,
modes, resets, port budgets, pin order and insertion caps are those of the
base revision, and the coefficient stream leaves on the north edge. A set of
four frames takes 3,911 core cycles (section 4.1), against the limit of
4,400.

The outline follows the rule of section 6.1 and was fixed at the
derivative's first floorplan (run P01). The table below gives its
derivation.

.. list-table:: Outline of the one-pipe derivative
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Standard-cell area
     - 220,709.18 µm²
     - first synthesis with ``PIPES`` = 1
   * - Macro area
     - 1,994,830.02 µm²
     - five 683.1 x 416.54 µm and three 479.78 x 397.5 µm
   * - Core
     - 2,806.92 x 1,754.40 µm
     - 45% utilization at 1.6:1, on the site and row grid
   * - Die
     - 2,827.16 x 1,776.16 µm (5.021 mm²)
     - core with the base's pin margins of 10.12 and 10.88 µm
   * - Starting utilization
     - 44.99%
     - run P01

A column of the four snapshot buffers would be 1,666 µm tall and leave
88 µm for five channels in a core 1,754.40 µm tall, so the buffers form a
block of two columns instead. Four macro columns as in the base (683.1,
683.1, 479.78 and 683.1 µm) would leave 278 µm for five channels, under
60 µm each. The accumulator therefore sits below the inner snapshot column,
and the macros take four columns of 683.1, 683.1, 479.78 and 479.78 µm,
which leave 481.16 µm for the five channels. Each channel takes 60 µm and a
share of the 181.16 µm left, by the weights 1, 2, 1, 1 and 1 from west to
east, rounded down to the site width. The channel between the snapshot
columns takes the double share.

.. list-table:: Macros of the one-pipe derivative (run P01, lower-left corner in µm)
   :header-rows: 1

   * - Macro
     - Orientation
     - x
     - y
     - Role
   * - ``u_snap0``
     - R0
     - 100.28
     - 798.66
     - band 0, outer column, lower row
   * - ``u_snap1``
     - MX
     - 100.28
     - 1,281.66
     - band 1, outer column, upper row
   * - ``u_snap2``
     - R0
     - 903.44
     - 798.66
     - band 2, inner column, lower row
   * - ``u_snap3``
     - MX
     - 903.44
     - 1,281.66
     - band 3, inner column, upper row
   * - ``u_acc``
     - R0
     - 903.44
     - 81.06
     - below the inner column
   * - ``u_work00``
     - R0
     - 1,676.70
     - 127.70
     - work bank, south of the pipe
   * - ``u_work01``
     - MX
     - 1,676.70
     - 1,245.50
     - work bank, north of the pipe
   * - ``u_coef``
     - MX
     - 2,246.64
     - 1,245.50
     - coefficient table, north-east

Each snapshot column is a pair, R0 below MX, so that the port-1 read data of
both buffers face the channel between them. The two columns' channels lie in
one line and run east to the pipe. Bands 0 and 2 take the lower row and bands
1 and 3 the upper row, in the order of their pins on the west edge. The
buffers that the pipe reads in one round share an address (``u_snap0`` with
``u_snap2``, and ``u_snap1`` with ``u_snap3``) and sit side by side in one
row. The port-0 data of the lower row face the capture gap above the
accumulator, and those of the upper row the north edge. The band-domain
capture logic sits in those two gaps. The two work banks share a column east
of the block, on either side of the butterfly and the lane, with their read
sides facing the centre. The coefficient table sits in the north-east corner
below its pins, and the updater between it and the accumulator. The control
logic sits on the south edge beside the ring pins.

The table below gives every channel and gap of run P01.

.. list-table:: Channels and gaps of the one-pipe derivative (run P01)
   :header-rows: 1

   * - Channel or gap
     - Width
     - Rule
   * - Core west edge to the outer snapshot column
     - 90.16 µm
     - at least 60 µm
   * - Between the snapshot columns
     - 120.06 µm
     - at least 60 µm, double share
   * - Inner snapshot column and accumulator to the work banks
     - 90.16 µm
     - at least 60 µm
   * - Work banks to the coefficient table
     - 90.16 µm
     - at least 60 µm
   * - Coefficient table to the core east edge
     - 90.62 µm
     - at least 60 µm
   * - Between the buffers of a snapshot pair
     - 66.46 µm
     - the first step of at least 60 µm on the 6.9 µm grid of top edges
   * - Upper snapshot row to the core north edge
     - 67.08 µm
     - at least 60 µm
   * - Capture gap, lower snapshot row to the accumulator
     - 301.06 µm
     - about 300 µm
   * - Accumulator to the core south edge
     - 70.18 µm
     - at least 60 µm
   * - Work banks to the core south and north edges
     - 116.82 and 122.28 µm
     - the base's gap of 120 µm, on the grid
   * - Between the work banks
     - 720.30 µm
     - the pipe and the lane

The channel between the snapshot columns carries the inner column's port-0
address and control, which the band clock drives from the capture logic, and
the outer column's port-1 address and select, which the core clock drives
from the pipe, since both sets of pins lie on the macros' facing sides. Nets
of the two clocks therefore share it, and it takes the widest share. The
inner column's port-0 data pins lie 1,019 to 1,199 µm from the west edge, and
1,567 µm at most from an input pin of the band that each buffer stores. The
band inputs pass one register stage (the capture's sample words) before those
pins, so the 4.0 ns input budget leaves 5.7 ns of the band period after setup
uncertainty for the wire from the pin to that register, and a full period
from the register to the macro.

Every macro keeps 60 µm to its neighbours and to every core edge, which the
floorplan check holds for this level. The power grid, pin order and clock
scripts are the base's. The supplies are fed at the west and east ends of
the derivative's own met5 straps.

6.6 Antenna rules
-----------------

Every level is held to the antenna ratios of the technology LEF on li1 and
met1 to met4: for each part of a net that a layer joins before the layers
above it are made, that layer's side area over the gate area of the part,
against the limit for the diffusion that the same part joins. A diode
therefore protects only the layers from the one that joins it upwards, and
adds diffusion but no gate. A ``diode_2`` (0.4347 µm²) raises a metal
layer's limit by about 174.

The flow and sign-off read run-time copies of the cell and SRAM abstracts
(``flow/antenna_lef.awk``). The kit's ``diode_2`` abstract gives its pin a
gate area equal to its diffusion, which the cell does not have, and the copy
removes it. The SRAM abstracts state no antenna values, so each SRAM input
pin of the copy has a gate area of 0.06 µm², that of a small gate, and a net
into an SRAM is repaired like any other. The repair after global routing
gives a net a jumper to the next layer up where it can, and diodes where it
cannot. The routed repair and the ECO stage put beside each gate that is
still over its limit as many diodes as its worst ratio needs, with a fifth
more. The speed grade's routed repair and hold passes run
``repair_antennas`` instead.

Sign-off's antenna check knows the SRAMs only from these abstracts. The
project's own check (``checks/gds_antenna.py``) measures the same ratios on
the final GDS, with the metal, gates and drivers inside the SRAMs.

7 Speed grade at 90 MHz
=======================

7.1 Clock and scope
-------------------

The speed grade ``bmc_90`` is the base revision, with two pipes and ten
macros, built with ``GRADE`` = 90 and signed off with ``clk_core`` at
11.111 ns at ss_100C_1v60. Its setup uncertainty on the core clock is
0.334 ns, 3% of the period rounded up, and its hold uncertainty 50 ps.
Everything else is the base's: ports, pin edges and pin order with the
coefficient stream on the north edge, ``clk_band`` at 10.0 ns, both clocks at
25 MHz in the test modes, the insertion caps, the port budgets in ns, the
layers, the IR-drop limit, full scan and clock gating, and at most 2,200 core
cycles a set. At 90 MHz the 2,084 cycles of a set give about 43,200 sets a
second. Its functional constraints are ``constraints/bmc_90_func.sdc``,
which differs from ``constraints/bmc_func.sdc`` only in the core clock's
period and setup uncertainty, and its test modes use the base's.

The port budgets count from the mean clock arrival at the port registers, so
the faster clock leaves 4.777 ns of the period for a ring path, 5.477 ns for
a coefficient output and, since the band clock does not change, 5.7 ns for
the band inputs. The reset and test pins have a quarter of the core period,
2.778 ns.

7.2 Changes and their cycles
----------------------------

Release 1.1's routed base timed at 11.111 ns failed at 72 endpoints (run
G01). Two groups miss by more than a nanosecond, and each is changed in the
RTL at its cause. Every stream word keeps its cycle: pair p in cycle
E + 12 + 3p and region r's delay in cycle E + 336 + 3r, with E the cycle of
``coef_epoch``. The lane keeps its 9 cycles (section 4.2).

.. list-table:: Changes of the speed grade
   :header-rows: 1

   * - Unit
     - Cause (run G01)
     - Change
     - Cycles
   * - Delay fit's CORDIC
     - −1.321 ns: the shift by the iteration count (two ``mux4`` levels) and
       the 24-bit add of x, y and z in one cycle
     - Each iteration takes two cycles: the first registers the shifted
       operands, the angle and the direction (``y >= 0``), the second adds
       them. The iterations and the table A of section 3.6 are unchanged.
     - The delay is ready 28 cycles after the CORDIC starts, against 14.
       Regions 0 and 1 take it 30 cycles after their start (pair 47 and 79,
       phase 0), against 15 (pairs 42 and 74); region 2's is sent directly
       in pair 113, 37 cycles after its start, as before.
   * - Lane's product trees
     - −1.250 ns: ``stage_valid[5]`` selects the multiplicands of both trees,
       64 multiplexers besides its other loads, and took 3.85 ns from the
       clock pin to the first Booth row
     - Each of the four terms (two trees, two terms each) has its own copy
       of the select. A copy is set after stage 4 and cleared after stage 5,
       so that it equals ``stage_valid[5]`` at every edge from reset on,
       which an assertion in the RTL states. As a function of itself no copy
       merges with another in synthesis. The copies run on the lane's gated
       clock, as the product registers that they feed (run G05 had them on
       the ungated branch, which reached them 0.33 ns later); the gate is
       open in every cycle after which ``stage_valid[5]`` changes.
     - unchanged

The other groups of run G01 (the lane's residual at −0.618 ns, the bins from
the work banks at −0.350 ns and four single endpoints above −0.1 ns) were
mapped against 13.333 ns. The speed grade's synthesis maps against
11.111 ns, and these groups are judged again on its own layout. Cycle slack
remains in the set period (2,084 of 2,200 cycles) and in the sequencer's
pass-1 gap, and none of it is used.

7.3 Parameter
-------------

``GRADE`` chooses the structure, as ``PIPES`` chooses the derivative, and the
speed grade's design description names a copy of ``rtl/bmc.sv`` with its
default set to 90, which the Makefile writes and checks. Every released
statement stays in its scope, and the new logic lies in new generate scopes
or in branches of a constant condition that elaborate to nothing at the
default:

- The CORDIC's new registers are declared in the scope ``g_two_step``, which
  drives ``x``, ``y``, ``z`` and ``iteration`` with two cycles an iteration.
  The released always block keeps its statements inside
  ``if (STEP_CYCLES == 1)``.
- The lane's select copies are an unpacked array written in the scope
  ``g_select_copies``. The multiplicand multiplexers read the copies inside
  ``if (GRADE == 90)`` and ``stage_valid[5]`` in its ``else`` branch.
- The updater's capture pairs are the constants 37 + ``CORDIC_PAIRS`` and
  69 + ``CORDIC_PAIRS``, which equal 42 and 74 at the default.

Yosys orders its objects by creation, and ABC's mapping follows that order,
so a form that folds to the same logic can still change the mapped netlist.
A constant conditional operator (``GRADE == 90 ? a : b``), an alias wire
assigned in a generate ``else`` scope, registers declared outside the new
scope, and a continuous assignment turned into an ``always_comb`` each
changed ``bmc``'s synthesized netlist. With the forms above, ``bmc``'s and
``bmc_one_pipe``'s synthesized netlists are byte-equal to release 1.1's
(run G01, section 3).

7.4 Outline
-----------

The outline follows the rule of section 6.1 from the speed grade's own
synthesized netlist, and was fixed at its first floorplan with both changes
in (run G02). Its cell area is 1,153.61 µm² above the base's, which at the
base's die would start at 45.04%, within the utilization check's 0.1 points;
the rule applied to its own netlist gives a die 0.92 µm wider and 2.72 µm
taller.

.. list-table:: Outline of the speed grade
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Standard-cell area
     - 297,962.02 µm²
     - first synthesis with ``GRADE`` = 90, mapped against 11.111 ns
   * - Macro area
     - 2,376,255.12 µm²
     - the base's ten macros
   * - Core
     - 3,083.84 x 1,928.48 µm
     - 1.6:1 at 45%, on the site and row grid
   * - Die
     - 3,104.08 x 1,950.24 µm (6.054 mm²)
     - the base's margins for the pins
   * - Starting utilization
     - 44.97%
     - 45% within 0.1 points

The macro placement, channels, power grid, pin order, scan order and clock
scripts are the base's, computed on this outline: the snapshot column keeps
its 66.46 µm channels, 28.78 µm to the south core edge and 34.16 µm to the
north. As in the derivative, each output port's buffer is moved to its pin
after placement. The supplies are fed at the west and east ends of the speed
grade's own met5 straps.

7.5 Flow settings of the speed grade
------------------------------------

The flow scripts are the base's and read ``LEVEL``. Where the speed grade
differs, the script says so in a case of its own, and the base and the
derivative run as before:

- Synthesis maps against 11.111 ns.
- Every legalization pads ``and2_0`` by one site on both sides, besides the
  ``conb_1`` padding of all levels. The NPC shape of ``and2_0`` reaches its
  own left edge between 0.975 and 1.345 µm and steps up to 1.9 µm 0.16 µm
  inside the cell, so a neighbour whose NPC reaches higher at that edge
  leaves a notch under the 0.27 µm of npc.2 (run G02). Of the kit's cells
  only ``conb_1`` and ``and2_0`` have such a step, and a flipped cell has it
  on its placed right.
- Setup is repaired at global route to a margin of 0.25 ns, against 0.05 ns
  in the base, since the extracted wires read up to 0.17 ns worse than the
  global-route parasitics on the lane's product tree (run G02). Each hold
  repair keeps the margin of the setup repair before it.
- At global route the delay cells serve the hold repair alone. In runs G05
  and G06 the electrical or setup repair there turned a buffer on the lane's
  multiplicand select into a ``dlymetal6s2s_1``, 0.29 ns slower at ss.
- The routed repair also counts the endpoints with negative setup slack on
  its own extraction and repairs them to 0.05 ns before the round's
  incremental routing, as an ECO on the routed database. It counts only
  failing endpoints, since the antenna repair after such a round stopped
  OpenROAD with signal 11 in runs G03, G07 and G08.

- Each process of the routed repair runs one antenna pass, and the next
  round repairs what is left; a second ``repair_antennas`` in one process
  stopped OpenROAD with signal 11 in ``RepairAntennas::setDiodeLoc`` in runs
  G07 to G09. The repair takes up to six rounds, against four in the base.
- A net under 150 µm that stays over the routed repair's 0.73 ns after
  ``repair_design`` gets a lighter load: a load with at least 0.25 ns of
  slack takes the largest smaller drive strength of its own cell under which
  the net meets 0.73 ns, its own outputs stay under it and the slack through
  it stays over 0.25 ns. In run G10 three pins of net ``_23067_`` read
  0.7551 ns at sign-off; its driver was an ``xnor2_4``, the largest
  ``xnor2``, and the load ``_44158_``, an ``xnor2_4`` with 1.3 ns of slack,
  took 0.017 pF of the net's 0.064 pF. As an ``xnor2_2`` in run G13 it left
  the net at 0.668 ns on the stage's extraction.

8 Spare cells and the metal-only revision
=========================================

The base revision carries spare cells, so that a small functional fix can be
made later in the metal layers alone, with every mask below mcon kept. The
metal-only revision ``bmc_metal`` makes one such fix, the change request of
section 10 of the Gostyn-BMC Interface Specification. The derivative and the
speed grade carry no spares.

8.1 Spare clusters
------------------

A cluster holds the cells that a small fix needs, in two rows, as given in the
table below. Its gates are of drive strength 2, because no cell can be resized
in a metal-only fix and a spare may drive 200 µm of wire. The flops are
``sdfrtp_4``: in the first trial (run S01) the scan stage's repair sized four
fixed ``sdfrtp_2`` spares up over their neighbours, and a fixed cell cannot
grow. A cluster is 62.1 µm of row, 168.9 µm², against the plan's 135 µm²,
which counted cells of drive strength 1.

.. list-table:: Cells of a spare cluster
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sdfrtp_4``
     - 2
     - scan flop with asynchronous reset
   * - ``mux2_2``
     - 1
     - select
   * - ``nand2_2``, ``nor2_2``, ``inv_2``
     - 2 each
     - logic
   * - ``xor2_2``, ``a21oi_2``, ``o21ai_2``
     - 1 each
     - logic
   * - ``buf_2``
     - 1
     - buffer, or hold repair
   * - ``dlygate4sd3_1``
     - 1
     - hold repair
   * - ``diode_2``
     - 1
     - antenna repair
   * - ``conb_1``
     - 1
     - tie, with one free site on each side

Every combinational input and each flop's D input is tied low through the
cluster's ``conb_1``, and every gate output is left open. The free site on
each side of the tie cell keeps npc.2, since padding does not act on a fixed
cell. The flops hang on the ungated clock net of their domain, which the tree
stage cuts into leaves with the other ungated registers, take the reset of
that domain's registers and the scan enable, and are stitched into the scan
chains with the other flops. A cluster holds ``clk_band`` flops when a band
register lies within 143 µm of it, and ``clk_core`` flops otherwise. Gates and
tie nets are kept from optimization; the flops stay free for the tree builder
and the chains. Every instance is named ``spare_<cluster>_<cell>_<index>``.

Clusters are placed after global placement and fixed before detailed
placement. Every point of the rows outside the macros must lie within 143 µm
of a cluster's centre, which leaves 7 µm of the 150 µm reach for a cell's
own extent. Covering the cells of global placement alone is not enough: in
run S03 repair put a buffer in the channel between ``u_snap1`` and
``u_snap3``, where global placement had left no cell, 331 µm from the nearest
cluster.

The clusters stand first on a staggered grid. With a pitch p along a row of
clusters and rows p·√3/2 apart, every point lies within p/√3 of a grid
point, so a pitch of 240 µm gives 138.6 µm. The grid is fitted to the core
with its outer rows and columns 60 µm inside the edges, which gives 10 rows
200.6 µm apart and 14 columns 227.9 µm apart, and each shifted row gains a
point at each end. The rows outside the macros take 3.44 mm² (run S04), so
an unbroken grid over them would take about 70 clusters. The macros break
it: grid points on a macro or in its 5 µm keep-out are dropped, and the
strips along the macro edges, the 66.46 µm channels between the snapshot
buffers and the strip west of them are then out of reach. Every point of the
rows still farther than 143 µm gets a cluster where it covers most of the
uncovered points near it, farthest first. The table below gives
the count of run S04.

.. list-table:: Spare clusters of run S04
   :header-rows: 1

   * - Kind
     - Clusters
     - Cells
   * - Grid
     - 90
     - 1,440
   * - Beside the register block, the sequencer and the updater
     - 3
     - 96
   * - In the channels between the work banks
     - 6
     - 84
   * - Reach, along the macros and in the snapshot channels
     - 36
     - 576
   * - Total
     - 135
     - 2,196

The three control clusters carry the mix twice and stand at the centres of the
registers of ``u_regs``, ``u_sequencer`` and ``u_updater``, where late fixes
most often fall. Four clusters, those near the capture logic, hold
``clk_band`` flops. The 135 clusters take 22,889 µm², 6.0% of the placed cell
area of run S04. The plan's 100 clusters and 3% counted the area of the rows
alone, which the strips along the macros defeat, and cells of drive
strength 1. The floorplan check holds the count to 125 to 145.

The vertical channels between the work banks (x from 1,488.56 to
1,613.68 µm, between ``u_work00`` and ``u_work01`` and between ``u_work10``
and ``u_work11``) carry the densest vertical routing of the routed base. A
cluster in one of them stands within 22 µm of the keep-out on one side and
holds no flops, so that no clock, reset or scan wire crosses the channel's
middle. Every other cluster keeps out of both channels and out of the soft
blockages at the channel mouths.

The floorplan check holds the count, the reach of every placed standard
cell (at most 150 µm), the keep-outs and channel middles. It traces each
spare flop's clock pin through buffers and inverters to its clock's pin, its
reset through buffers to the source of its domain's register resets and,
once the chains are stitched, its scan input to the chain.

8.2 Metal-only fix
------------------

The fix is made on the base's final database by a script, ``make metal``,
and changes only the connections of spare and existing cells and the signal
wires on met1 to met4 with their vias. No cell is added, removed, moved,
resized or flipped, and met5, via4 and the power grid stay.

The patched RTL is synthesized by the base's script. The registers whose next
state differs between the base's and the patched netlist are found by
simulating both with the same random values, and the fan-in cone of each is
cut at nets of the base with the same function. The cone is mapped to the
spare cell types and each gate is given the nearest free spare of its type,
and each new register the nearest free spare flop of its clock.

The nets whose connections change are routed again, with every other net
held as routed. The held nets become special nets in a scratch session read
from the connected DEF, and the router routes the changed nets around their
shapes. A held net beside which a new wire leaves a violation is released and
routed with the changed nets in the next round. The changed nets' wires are
then spliced into the connected DEF, so that every held net keeps its wires
exactly. A routed net over the antenna ratio is first given jumpers in the
scratch session and then the free spare diode nearest the gate that it
harms, and is routed again, in up to three passes.

Cut points are chosen by value over 65,536 random patterns, a register's
output first among nets of equal value. The next state of a rarely written
register agrees with its output on almost every pattern, and in trial M00
two bits of the ``ID`` read cut at such multiplexers failed equivalence.
The sign-off's ``equiv`` check is the proof of the patch.
