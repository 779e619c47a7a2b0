=============================
Carpolite-OTDR Specification
=============================

1 Design
========

Carpolite-OTDR locates breaks and bad splices on one line port of a
coherent line terminal while traffic runs. It correlates the backscatter of
the live transmit signal with the transmit waveform over 512 range bins,
sums the correlation magnitude over a set of frames and streams the sums out.
A range bin is one sample period of round-trip delay, 4 ns at 1.0 GHz and
3.33 ns at 1.2 GHz, which is 0.4 m or about 0.33 m of fibre, so the macro
sees 204.8 m or about 171 m.

The macro ``otdr`` is one flat level on ASAP7, closed at 1.0 GHz at the SS
corner (0.63 V, 100 C) with 5% OCV. It is placed twice in the DSP top, once
for each line port. The ports, the register ring and each case where two
requests meet are specified in the Carpolite-OTDR Interface document, and
the placement in the DSP top in the Carpolite-OTDR Integration Notes.

1.1 Correlation
---------------

The correlation is a partitioned overlap-save correlation on 64-point
transforms. Samples are counted from the first sample of a frame, and a frame
holds F' blocks of 32 samples (F' is at least 17, see the Interface
document, section 2.2). Block b is samples 32b to 32b+31. The received window
of block b is the 64 received samples of blocks b-1 and b, and the
reference block of block b is the 32 reference samples of block b-1
followed by 32 zeros. Samples before the frame's first sample count as zero.

With R_b and X_b the transforms of the received window and the reference
block, partition p (p = 0 to 15) accumulates

.. math::

   A_p[k] = \sum_{b=0}^{F'-1} \mathrm{rnd}\left(R_b[k]\,
            \overline{X^{8}_{p,b}[k]},\ 6\right),
   \qquad X^{8}_{p,b} = X^{8}_{b-p} \text{ for } b \ge p,
   \text{ else } 0

in block order, with the sum saturated to 24 bits after each addition.
X8_b is X_b rounded to 8 bits (section 3.5). The inverse transform of
A_p gives lag 32p+m at its output m for m = 0 to 31, and outputs 32 to 63
are discarded. Range bin r = 32p+m is the magnitude of that output.

Because the reference block of block 0 is all zeros, X8_0 is zero, and
partition p adds its first nonzero term at block p+1. Partition p therefore
sums F'-1-p blocks, and the reference samples of a frame's last
block are never correlated. The result is defined as this computed sum and
not as the ideal correlation over F' blocks. The model computes this
sum, and F' of at least 17 leaves partition 15 at least one block.

1.2 Units
---------

Each unit below is one module, listed in the order of the data flow. The cell
counts are the first estimates and those of the first synthesis (run
flow-01), which replace them as the planned size.

.. list-table::
   :header-rows: 1
   :widths: 17 16 43 12 12

   * - Unit
     - Module
     - Function
     - Estimate
     - flow-01
   * - Input stage
     - ``in_stage``
     - registers both sample ports at the edge, pairs reference and
       backscatter samples, accepts and gates frames
     - 1,000
     - 690
   * - Canceller
     - ``nec``
     - eight complex taps on the reference, sign-sign LMS, subtracts the
       estimate from the backscatter
     - 5,000
     - 6,778
   * - Block former
     - ``block_former``
     - 64 received and 32 reference samples, feeds the FFT in natural order
     - 5,000
     - 7,696
   * - FFT
     - ``fft64``
     - 64-point radix-2\ :sup:`2` single-path delay feedback, forward and
       inverse
     - 11,000
     - 13,096
   * - Reference-bin FIFO
     - ``ref_fifo``
     - holds X8_b until lane 0 uses it
     - 1,700
     - 3,973
   * - Received-bin buffer
     - ``bin_buffer``
     - 64x64 two-port SRAM and its read schedule, root of the broadcast
     - 800
     - 180
   * - Broadcast
     - ``bin_broadcast``
     - equal-depth register tree from the bin buffer to all lanes
     - 700
     - 1,187
   * - MAC lane (8)
     - ``mac_lane``
     - complex multiply, saturating 24-bit accumulate, 128x64 two-port SRAM,
       reference hop to the next lane
     - 20,000
     - 19,216
   * - CORDIC
     - ``cordic_mag``
     - pipelined vectoring CORDIC with hardwired shifts, gain left in
     - 4,000
     - 2,521
   * - Range sum and result stream
     - ``range_sum``, ``res_stream``
     - 256x64 single-port SRAM, sums 512 range bins across frames, 32-bit
       valid/ready output with a two-entry skid buffer
     - 1,500
     - 1,343
   * - Sequencer
     - ``otdr_seq``
     - slot and frame timing, inverse-transform pass, status counters
     - 1,000
     - 1,543
   * - Register ring node and top
     - ``ring_node``
     - ring protocol, configuration and status registers, crossings
     - 2,000
     - 1,306
   * - Reset synchronizers
     - ``reset_sync``
     - one for each clock domain
     -
     - 4
   * - Total
     -
     -
     - 53,700
     - 59,529

The first synthesis is 11% above the estimate, mainly because the block
former and the reference-bin FIFO hold their samples and bins in flops. SRAMs,
clock gates, synchronizers and reset synchronizers sit behind the wrappers
``sram_2p_128x64``, ``sram_2p_64x64``, ``sram_1p_256x64``, ``clock_gate``,
``sync_bit`` and ``reset_sync``.

The top has one sizing parameter, ``LANES``, which is 8. The requirements
accept 6 to 8, but a lane does one read-modify-write per cycle on its
128-word SRAM, so only 8 lanes give 1,024 complex MACs per 128-cycle block,
512 range bins and ten macros. A cell count that differs from the estimate
corrects the planned size in this table and not the lane count.

2 Number formats
================

Signed values are two's complement, and a right shift is arithmetic. All
roundings are half up after a right shift by s, and a saturation clamps to
the range of the named width. The three operators below are used throughout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Operator
     - Definition
   * - rnd(v, s)
     - (v + 2\ :sup:`s-1`) >> s for s of 1 or more, and v for s = 0
   * - satN(v)
     - v clamped to [-2\ :sup:`N-1`, 2\ :sup:`N-1` - 1]
   * - usatN(v)
     - v clamped to [0, 2\ :sup:`N` - 1]

Complex values are written (I, Q), and the conjugate of (I, Q) is (I, -Q).
Rounding and saturation act on I and Q separately.

3 Stages and arithmetic
=======================

3.1 Input stage
---------------

Both sample ports are registered at the edge before any logic. Reference
samples (8-bit I/Q) wait in a four-entry pairing FIFO, and each backscatter
sample (12-bit I/Q) takes one reference from it. Pairing, frame acceptance
and frame length are observable at the ports, and their rules are given in
the Interface document, section 2. The input stage passes the samples of
accepted frames to the canceller with a flag on the first sample.

3.2 Canceller
-------------

The canceller removes the terminal's own connector reflection with eight
complex taps W_t (16-bit I/Q, zero after reset) on the reference x. Samples
n are counted over accepted frames since the core reset, and the delay line
x_{n-t} (t = 0 to 7) is cleared at the first sample of every accepted frame.
The stage arithmetic is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Step
     - Operation
     - Result
   * - Estimate
     - y_n = sum of W_t x_{n-t} over t = 0 to 7, exact (28 bits), then
       rnd(y_n, 10)
     - est, 18-bit I/Q
   * - Output
     - e_n = sat12(d_n - est) with NEC_ENABLE set, else e_n = d_n
     - 12-bit I/Q
   * - Update
     - U_{n,t} = csgn(e_n) conj(csgn(x_{n-t})) shifted left by NEC_STEP,
       where csgn takes the sign (-1, 0, +1) of I and Q
     - -2 to +2, shifted (10 bits)
   * - Taps
     - W(n+2) = sat16(W(n+1) + U_n), so sample n is cancelled with the updates
       of samples up to n-2
     - 16-bit I/Q

The update is zero while NEC_ENABLE or NEC_ADAPT is clear. The update is
applied two samples late so that the error of sample n can be computed while
sample n+1 is filtered. The pending update is carried across frame
boundaries, because n counts samples since the reset and not within a frame.

3.3 Block former
----------------

The block former holds 64 received samples (12-bit I/Q) in two halves
selected by block parity and 32 reference samples (8-bit I/Q). It reads one
value a cycle, position c of slot b in cycle S_b+c, and feeds it to the FFT
one cycle later, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Transform
     - FFT input
     - Input value c (16-bit I/Q)
   * - X_b, forward
     - S_b+1 to S_b+64
     - x of block b-1 sample c, shifted left by 7, for c = 0 to 31 (zero in
       block 0), and zero for c = 32 to 63
   * - R_b, forward
     - S_b+65 to S_b+128
     - e of window sample c shifted left by 3, where window sample c < 32
       is block b-1 sample c (zero in block 0) and c >= 32 is block b sample
       c-32

S_b is the cycle in which block b's first sample leaves the canceller, and
block b's sample i is written in S_b+4i. Because the newest half of the
window streams into the FFT as it arrives, block b's sample i is read in
S_b+96+i, after its write (sample 31 is written in S_b+124 and read in
S_b+127). Block b-1's received samples are read up to S_b+95 and overwritten
by block b+1 from S_b+128. Reference sample c of block b-1 is read in
S_b+c, no later than block b's sample c overwrites it in S_b+4c. For c = 0
both fall in the slot's first cycle, and the read takes the old value, which
is why 32 reference entries suffice. No sample is read before it is written
or after it is overwritten.

3.4 FFT
-------

One 64-point radix-2\ :sup:`2` single-path delay feedback FFT runs the forward
transforms during a frame and the inverse transforms in the gap. It works on
16-bit I/Q, takes one value a cycle and gives its outputs in bit-reversed
order (output position q holds bin bitrev6(q)). A transform's first output
leaves 78 cycles after its first input, and its 64 outputs are contiguous.
Transforms follow back to back or after any pause, and the pipeline shifts
every enabled cycle. A transform's outputs therefore leave without further
input.
The arithmetic of each stage is listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Stage
     - Operation
     - Result
   * - Butterfly (6)
     - sat16(rnd(u + v, 1)) and sat16(rnd(u - v, 1)) from a 17-bit sum
     - 16-bit I/Q
   * - Trivial rotation
     - v times -j (forward) or +j (inverse), exact, kept at 17 bits
     - 17-bit I/Q
   * - Twiddle (2)
     - C = round(16384 cos a) and S = -round(16384 sin a) (forward) or
       +round(16384 sin a) (inverse), a = 2 pi e / 64, then
       (I C - Q S, I S + Q C), exact (33 bits), then sat16(rnd(., 14)),
       skipped for e = 0
     - 16-bit I/Q

The three butterfly pairs work on spans of 64, 16 and 4 values. After the
first and second pair, value n3 of quarter q of a group is multiplied by the
twiddle of exponent e = n3 (0, 2, 1, 3)[q] 4\ :sup:`pair`, as in the model.
The saturation after the butterfly acts only when a sum reaches +32768 (for
example u = 32767 and v = -32768, or -j applied to -32768), and the unit
vectors hit that case. The six halvings scale each transform by 1/64, and
the inverse uses the same stages with the sign of the sine reversed.

Each twiddle stage takes four cycles, with the registers listed below. The
four multipliers are Re cos, Im sin, Re sin and Im cos, and each has its
own copy of its two operands.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Step
     - Registers
     - Content
   * - 1
     - ``op_z``, ``op_coef`` (4 each)
     - the sample part and the coefficient of each multiplier
   * - 2
     - ``prod_sum``, ``prod_carry`` (4 each)
     - each product in carry-save form, 33 bits, with Im sin negated and
       the rounding constant 8192 added in the rows of Re cos and Re sin
   * - 3
     - ``rounded_re``, ``rounded_im``
     - the four words of each part added (one 4:2 compressor and one
       carry network), bits 32 to 14
   * - 4
     - the stage's output
     - sat16 of step 3

3.5 MAC lanes
-------------

Each forward reference bin is rounded to X8_b[k] = sat8(rnd(X_b[k], 5)) as it
leaves the FFT, and received bins are kept at 16 bits. Lane i owns
partitions 2i (even slot) and 2i+1 (odd slot), and all lanes work on the
same bin in the same cycle. The lane arithmetic is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Step
     - Operation
     - Result
   * - Reference
     - X8_b[k] from the FIFO for p = 0, else the reference field of lane
       word {p mod 2, k}, forced to zero while b < p
     - 8-bit I/Q
   * - Product
     - P = R_b[k] conj(ref), exact, then rnd(P, 6)
     - 25 bits, then 19-bit I/Q
   * - Accumulate
     - acc = rnd(P, 6) in block 0, else sat24(acc + rnd(P, 6))
     - 24-bit I/Q
   * - Reference hop
     - the word written back holds the reference that partition p-1 used for
       the same bin in this block (not forced to zero)
     - 8-bit I/Q

Partition 2i+1 takes the hopped reference from its own lane's even slot one
cycle earlier, and partition 2i (i > 0) takes it from lane i-1's odd slot.
Partition 0 writes X8_b[k] into its own reference field, which nothing reads.
The forced zero covers the blocks in which a partition's stored reference
still belongs to an earlier frame. Each lane write of each slot counts as
one accumulator write (ACC_WRITES), which is 1,024 a block.

The lane's registers from the operands to the write are listed below by
the cycle after the bin buffer read (section 4.3) in which they are valid.
The four products are II (R_I ref_I), QQ (R_Q ref_Q), QI (R_Q ref_I) and
IQ (R_I ref_Q), and every multiplier has its own copy of both operands, so
that the broadcast's last stage is the lane's operand registers.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Registers
     - Content
   * - R+3
     - ``op_bin``, ``op_ref`` (4 each)
     - the bin part and the reference part of each multiplier, the
       reference after its selection
   * - R+4
     - ``prod_sum``, ``prod_carry`` (4 each)
     - each product in carry-save form, a 25-bit sum and a carry whose
       bit 0 is zero and is not stored, with IQ negated
   * - R+5
     - ``pair_sum``, ``pair_carry`` (2 each)
     - the two products of each part (II and QQ for I, QI and IQ for Q)
       taken to one sum and carry by a 4:2 compressor, in the same form
   * - R+6
     - ``prod_i``, ``prod_q``
     - bits 24 to 5 of the sum and carry of each part added (one 25-bit
       adder)
   * - R+6
     - ``base_i``, ``base_q``
     - zero in block 0, else the accumulator read in R+1
   * - R+7
     - ``write_data``, ``write_sat``
     - the accumulate step and its saturation, and the saturation flag

The accumulate step adds base, P >> 6 and bit 5 of P as a 24-bit sum that
wraps. It overflows exactly when the base and P >> 6 have the same sign
and the wrapped sum has the other sign, and the result is then 7FFFFF
(hexadecimal) for a base of 0 or more and 800000 otherwise. This equals
sat24 of the exact sum for every input, so no compare follows the adder.
``write_sat``, which ACC_SAT counts, is set for a write in which I or Q
overflows.

3.6 Inverse transform and magnitude
-----------------------------------

After the last slot of a frame the pass runs the 16 inverse transforms back
to back, partition 0 first. Input k of partition p is
sat16(rnd(acc, INV_SHIFT)) of lane p>>1, word {p mod 2, k}, in natural order,
and enters the FFT in cycle P+7+64p+k of the pass (section 4.5).
Output position 2t (t = 0 to 31) holds lag m = bitrev5(t), and the odd
positions are discarded. The 32 kept outputs of a transform arrive on
alternate cycles.

The magnitude is computed by a pipelined vectoring CORDIC with hardwired
shifts, as in "Efficient Use of Application Specific CORDIC for Digital
Demodulation in I/Q Receiver" (Mandal and Mishra, IU-JEEE 13(1), 2013),
section 3. Its arithmetic is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Step
     - Operation
     - Result
   * - Fold
     - (I, Q) = (-I, -Q) for I < 0
     - 19-bit I/Q
   * - Iteration i = 0 to 11
     - (I + rnd(Q, i), Q - rnd(I, i)) for Q >= 0, otherwise
       (I - rnd(Q, i), Q + rnd(I, i)), both from the old I and Q
     - 19-bit I/Q
   * - Magnitude
     - I after iteration 11, gain (about 1.647) left in, 13 cycles after
       the input
     - 18-bit unsigned

3.7 Range sum and result sets
-----------------------------

Range bin r = 32p+m is held in word 16p + (m mod 16) of the range-sum SRAM,
in bits 31:0 for m < 16 and bits 63:32 for m >= 16. The two bins of a word
(m and m+16) arrive at consecutive kept outputs, two cycles apart, and each
word is read, added and written once a pass. The sum is
usat32(old + magnitude), and the first frame of a set takes the old value as
zero without a read.

The registers of one word's update are listed below, with cycle L the cycle
in which the low half's magnitude is in the input register.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Cycle
     - Register
     - Load
   * - L
     - ``low_mag``, ``word_addr``, ``word_first``
     - the low half's magnitude, the word address and the first-frame flag.
       The SRAM read of the word is issued unless the frame is the first
       of its set
   * - L+1
     - ``old_word``, ``old_full``
     - zero for a first frame, else the SRAM read data, and for each half a
       flag that its bits 31:18 are all ones
   * - L+2
     - ``write_word``
     - for each half, bits 17:0 of the old value plus the magnitude, whose
       carry increments bits 31:18. A half whose flag is set keeps bits
       31:18 at all ones, and its bits 17:0 go to all ones when the carry
       is set too
   * - L+3
     -
     - SRAM write of the word

``old_word`` loads after every low half, and not only after a read, because
a first frame would otherwise add the read data left on the SRAM port (the
last word of the previous readout, or any word after a core reset). The
first-frame select therefore follows the SRAM read and not the add. A
magnitude has 18 bits, so a half can clamp only when its bits 31:18 are all
ones, and that test is also made behind the SRAM read. The carry out of bit
17 then selects the clamp of bits 17:0 alone.

A set holds N frames, taken from SET_FRAMES as the Interface document,
section 3, gives. After the N-th frame's pass, the set is streamed out as 512
unsigned 32-bit words, range bin 0 first, with ``res_last`` on bin 511. The
rules for passes that meet an unread set are given in the Interface document,
section 3.

The readout reads a word only while the output register, the two skid
entries and the read in flight leave room for it, so the stream never holds
more than three words. The entries fill from the output register without
holes. The enable terms that do not depend on ``res_ready`` are registered
one cycle ahead, from the next cycle's read issue and from the next
occupancy computed for ``res_ready`` high and low. ``res_ready`` then meets
one gate before each enable. The terms are held in one copy for each byte
of the word, so that each enable drives 8 data flops rather than 33. The
last flags and the occupancy use the copy of byte 0. The terms are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Term
     - Set when
     - Enable
   * - ``take_0``
     - a word arrives and the output register is empty
     - output register loads the word
   * - ``take_0_or_1``
     - a word arrives and only the output register is full
     - output register loads the word on a transfer, skid entry 1
       otherwise
   * - ``take_1_or_2``
     - a word arrives and skid entry 2 alone is empty
     - skid entry 1 loads the word on a transfer, skid entry 2 otherwise
   * - ``take_2``
     - a word arrives and all three are full
     - skid entry 2 loads the word on a transfer
   * - ``shift_0``
     - the output register is full and no arriving word is bound for it
     - output register loads skid entry 1 on a transfer
   * - ``shift_1``
     - the output register is full and no arriving word is bound for skid
       entry 1
     - skid entry 1 loads skid entry 2 on a transfer

The readout's room rule keeps ``take_2`` at zero, and an assertion checks
it. A second assertion checks in every cycle that every copy of the
registered terms matches the occupancy and the word in flight. The result
stream's clock gate also opens for the read issue, so that the terms load
in the cycle before a word arrives.

4 Block and frame schedule
==========================

4.1 Slot schedule
-----------------

A slot of 128 cycles starts at S_b for each block of an accepted frame, and
the FFT is busy in all its cycles. The table below gives the offsets of
slot b from S_b, measured in a simulation of the full top on the workload
case. They match the register stages of the RTL. Bin j of the slot means bin
k_j = bitrev6(j), the FFT's output order.

.. list-table::
   :header-rows: 1
   :widths: 52 22 26

   * - Event
     - Cycle from S_b
     - Note
   * - Block b sample 0 at the backscatter port
     - -10
     - input stage 2, canceller 8
   * - Block b sample i written into the block former
     - 4i
     -
   * - X_b input to the FFT
     - 1 to 64
     -
   * - R_b input to the FFT
     - 65 to 128
     -
   * - X_b bin j leaves the FFT
     - 79 + j
     - FFT latency 78
   * - X8_b bin j pushed into the reference-bin FIFO
     - 80 + j
     -
   * - R_b bin j leaves the FFT
     - 143 + j
     -
   * - R_b bin j written to the bin buffer
     - 144 + j
     - W0 = 144
   * - Bin buffer read of bin j, even slot, and FIFO pop
     - 145 + 2j
     - R0 = W0 + 1
   * - Bin buffer read of bin j, odd slot
     - 146 + 2j
     -
   * - Lane SRAM read, even and odd slot
     - 146 + 2j, 147 + 2j
     -
   * - Operands at the multiplier, even and odd slot
     - 148 + 2j, 149 + 2j
     -
   * - Lane SRAM write, even and odd slot
     - 152 + 2j, 153 + 2j
     - 7 after the bin read
   * - Last lane write of the slot
     - 279
     -

Processing the bins in the FFT's output order lets the bin buffer read each
bin while its slot's transform is still leaving the FFT.

4.2 Received-bin buffer and reference-bin FIFO
----------------------------------------------

The bin buffer holds one block of received bins. Bin j is written at W0+j
and overwritten by the next block at W0+128+j. Both reads of bin j must fall
after its write and before the next block's write, which gives

   R0 >= W0 + 1 and R0 + 2j + 1 < W0 + 128 + j for j = 63,

so R0 lies in [W0+1, W0+63]. The upper bound keeps the last read one cycle
clear of the overwrite, and the design does not rely on the two-port macro's
behaviour for a read and a write of one word in one cycle. The RTL uses the
smallest offset, R0 = W0+1.

X8_b of bin j is pushed in cycle P_X+j, where P_X = W0-64, and popped with
the even read in R0+2j. The pushes of X8_(b+1) start at P_X+128. When push
j' of the next block happens, the pops of X8_b that are done are those with
R0+2j <= P_X+128+j', so the FIFO holds 64 + j' - floor((64 + j' - (R0-W0)) / 2)
entries. This is largest at j' = 63, which gives

   depth = 64 + ceil((R0 - W0 - 1) / 2)

entries, with a push and a pop allowed in one cycle when the FIFO is full.
With R0 = W0+1 the depth is 64.

4.3 Received-bin budget
-----------------------

A received bin must travel from the bin buffer read to the accumulator writes
of all eight lanes within 8 cycles, SRAM read included. The bin is read
again for the odd slot rather than held, and the path below applies to both
slots of all lanes. Cycles are counted from the bin buffer read in cycle R.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Step
   * - R
     - bin buffer read
   * - R+1
     - bin buffer data, lane SRAM read
   * - R+2
     - broadcast register, one copy for each pair of lanes
   * - R+3
     - broadcast register, one copy for each lane, and the multiplier operands
   * - R+4
     - multiply, each product in carry-save form
   * - R+5
     - multiply, the two products of each part in carry-save form
   * - R+6
     - rounded product
   * - R+7
     - addition and saturation into the write register, lane SRAM write

The path takes all 8 cycles counted inclusively, so no cycle is spare. The
lane's read-to-write depth D is 6 (section 11.3 gives the reason for the
multiply's second cycle).

The reference hop sets its own depth. Partition 2i takes its reference from
lane i-1's odd slot, which is read one cycle after lane i's even slot. Lane
i-1's read register (``read_ref``) holds that reference in R+4 alone, and
in R+5 it already holds the even reference of the next bin. Lane i's write
register loads in R+7, so the hop takes exactly D - 4 registers after
``read_ref``, two in every lane (``hop_5`` and ``hop_6``).

4.4 Frames of another length
----------------------------

A frame can reach the macro with a length other than F' blocks, for example
when a ring reset has restored FRAME_BLOCKS to its default while the transmit
side keeps its own frame length. ``bs_frame`` therefore marks the first
sample of each frame, and the macro does not infer a frame from a count. A
marker that arrives before F' blocks aborts the open frame, which is counted
and gives no pass, and the new frame is then judged by the gap rule. Samples
beyond F' blocks are ignored until the next marker. The exact outcomes are
given in the Interface document, section 2.3.

4.5 Frame gap
-------------

Frames are at least 1,280 cycles apart, counted at the backscatter port from
the last sample of one accepted frame to the marker of the next. In the gap
the FFT runs the 16 inverse transforms (1,024 input cycles). The pass must
read each lane word after that word's last write of the frame, and must end
its input before the next frame's first FFT input. The table below gives the
measured cycles from the frame's last sample at the port (cycle t).

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Event
     - Cycle
   * - Last sample of the frame at the port
     - t
   * - Pass decision against an unread set
     - t + 162
   * - Pass start P (first pass command)
     - t + 163
   * - Last lane write of the frame
     - t + 165
   * - First inverse FFT input
     - t + 170
   * - First magnitude (range bin 0) leaves the CORDIC
     - t + 262
   * - Last inverse FFT input
     - t + 1,193
   * - Next marker at the minimum gap
     - t + 1,280
   * - Last range-sum word (bins 495 and 511) written
     - t + 1,287
   * - Next frame's first FFT input
     - t + 1,291

The pass reads partition p, bin k in cycle P + 2 + 64p + k. Its first read
(lane 0, word {0, 0}) falls in the cycle of the frame's last lane writes,
which go to word {1, 63} of every lane. Each word is read at least 22 cycles
after its last write, the closest being word {0, 7} of lane 0 (written in
t + 150, read in t + 172), and ``mac_lane`` asserts that no pass read meets
a write of its word still in the lane. The margin at the minimum gap is 97
cycles without FFT input between the last inverse input and the next
forward input. The range-sum pass ends 7 cycles after the next marker,
while the next frame's first slot runs.
Because the pass can run into the next frame, N is latched for each set and
the decision to drop a pass is taken when the pass starts (Interface
document, section 3).

5 Memories
==========

The design holds ten SRAM macros from the ASAP7 platform, listed
below. Each macro has its signal pins along its west long edge on M4, in the
R0 orientation.

.. list-table::
   :header-rows: 1
   :widths: 26 20 16 38

   * - Instance
     - Macro
     - Size (um)
     - Contents
   * - ``u_lane[0..7].u_mac.u_ram.u_macro``
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - accumulators and reference bins of two partitions
   * - ``u_bin_buffer.u_ram.u_macro``
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - received bins of one block
   * - ``u_range_sum.u_ram.u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 512 range-bin sums, two a word

The word layouts are given below.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Memory
     - Address
     - Word
   * - Lane SRAM
     - {p mod 2, k}
     - ref_Q [63:56], ref_I [55:48], acc_Q [47:24], acc_I [23:0]
   * - Bin buffer
     - k
     - zero [63:32], R_Q [31:16], R_I [15:0]
   * - Range sum
     - 16p + (m mod 16)
     - bin 32p+m+16 [63:32], bin 32p+m [31:0], for m < 16

Reads take one cycle, and a read and a write of one word in one cycle return
the old word. The write mask is tied to all ones. Neither lane nor range-sum
contents are cleared by a reset, because the defined flow writes every word
before it reads it.

The macros have only a typical Liberty view and no GDS. The timing through
them carries a 10% derate each way on the typical view (access 218 ps, setup
and hold 50 ps on each input), and all figures in this document that rest
on them are estimates. Sign-off adds the specified 3 mW for each two-port
macro and 4 mW for the 256x64 to the power that the Liberty gives for their
clock pins, so its IR drop is harsher than the requirement.

The pairing FIFO (4 entries), the block former (96 samples), the
reference-bin FIFO and the pipelines are flip-flops.

6 Clocks, resets and crossings
==============================

The two clocks and two resets are listed below. The modes are ``func`` and
``shift``.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Name
     - Use
     - func
     - shift
   * - ``clk``
     - core clock, the DSP datapath clock
     - 1.0 GHz
     - 100 MHz
   * - ``ring_clk``
     - register ring, asynchronous to ``clk``
     - 100 MHz
     - 100 MHz
   * - ``rst_n``
     - core reset, active low, asynchronous
     -
     -
   * - ``ring_rst_n``
     - ring reset, active low, asynchronous
     -
     -

Every register has a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous reset. Each reset enters through a two-flop synchronizer
of plain flops, and the reset asserts and releases two edges after the input
changes. Each unit and each lane has its own clock gate (ICG cell with SE on
``scan_en``), closed while it has no work. The domain's synchronized reset
is ORed into each gate enable, because a reset must reach a unit whose gate
is closed. The minimum reset lengths, which count the synchronizer, the gate
latch and the crossings below, are given in the Interface document,
section 7.1.

Only four kinds of signal cross between the clocks, and none has logic in
front of its synchronizer. ``scan_en`` also
reaches the clock gates of both domains, and it is held static in functional
mode.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Crossing
     - Method
   * - Reset inputs
     - two-flop synchronizer in each domain
   * - Ring reset into the core
     - the ring's flag ``ring_rst_last``, set from the reset's first cycle
       to its first cycle out, enters a two-flop synchronizer on ``clk`` and
       masks the configuration copy
   * - Configuration
     - a ring write flips a toggle, and the core copies the whole
       configuration into a holding register once the synchronized toggle
       changes
   * - Status
     - four-phase request and acknowledge around a core snapshot register,
       ACC_SAT's bit (bit 132) included

The configuration data are multi-bit and are not synchronized bit by bit.
The configuration registers change only at a ring edge that also flips the
update toggle. A write stores its value with a flip, and the ring reset
leaves the registers as they are and loads the defaults in its first cycle
out, with the flip of the Interface document, section 6.1. A copy on a
toggle change is safe because the ring keeps the registers stable for at
least 3 ring cycles after the flip, while the core copies at the second core
edge after the first synchronizer stage samples the change. The one copy
that is not triggered by a toggle is the copy in the core's first cycle out
of reset, which can meet a ring edge at any phase. The core therefore sets
CFG_VALID only after 6 core cycles without a copy, and copies again on any
toggle change. A ring edge that could tear the first copy changes the
registers, so it flips the toggle in the same ring cycle, and the change
reaches the core 2 to 4 core edges after the torn copy, inside the 6-cycle
window, where it loads the registers again and restarts the count. A torn
copy is therefore replaced before a frame can use it.

The ring reset also clears the toggle without a write, from its second
cycle on, which gives the toggle a known value after power-on, and the
registers have no value until the ring first leaves reset. The core
therefore makes no copy while it sees the ring in reset, neither on a toggle
change nor in its first cycle out of reset, and a toggle change that it does
not copy does not restart the count. The mask is the synchronized
``ring_rst_last``, which rises a ring cycle after the last write that the
ring takes and a ring cycle before the toggle's clear, so the write is
copied and the clear is not. It falls at the ring edge that loads the
defaults and flips the toggle, and the core copies and restarts the count in
the cycle in which the mask falls, as well as on the flip if that comes
later. The defaults are therefore copied as a write at that edge would be,
whichever synchronizer resolves first, and the registers' power-on values
are never copied. The mask never hides a toggle change that replaces a torn
copy. The window of the mask and the outcomes at the ports are given in the
Interface document, sections 7.3 and 7.4.

Releases 1.0 to 1.2 lose the copy after a core reset when the synchronized
toggle changes on the reset's release edge (Interface, section 6.1). From
release 2.0 the register ``rst_last`` asks for the copy in the first cycle
out of reset whatever the toggle does (section 11.7).

ACC_SAT's window register (section 7.10) runs on the free core clock, as
the node's synchronizers do, because saturating writes go on while the core
gate of the node is closed. It crosses nothing
itself: the snapshot takes it in the load cycle, and the ring copies the
snapshot bit like the others. In release 1.2 the bit's snapshot and status
flops are spare cells, so the crossing constraints name the two cells as
the change's plan uses them (eco/acc_sat.sdc), because the RTL-path
patterns of the other snapshot bits do not match them.

The snapshot register has no reset, and its load is blocked while the core
is in reset. A core reset during a status transfer therefore cannot change
the snapshot while the ring copies it. The minimum core reset covers 4 ring
cycles, which lets a ring copy that has already seen the acknowledge finish
and clear the request before the core leaves reset. The core therefore does
not reload the snapshot under an open copy.

Full scan uses eight chains, stitched by location after the first global
placement. Each flop becomes a scan flop with an inverted output, and the
data invert at each stage of a chain. In run flow-01 the chains hold 1,726
to 1,730 flops each, with 4 lockup latches. A chain crosses between the clocks
only through a lockup latch, and the first stage of a synchronizer is always
followed in its chain by its own second stage.

7 Floorplan and clocking
========================

7.1 Outline
-----------

The outline is a rectangle of 3:2 whose core area is the placed area (standard
cells with scan, plus macros) over 52% utilization. It is fixed at RTL freeze
from the synthesized area. The ten macros take 3,183 um\ :sup:`2`, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Macros
     - Each (um\ :sup:`2`)
     - Total (um\ :sup:`2`)
   * - 8 x ``fakeregfile_128x64``
     - 280.9
     - 2,247.2
   * - 1 x ``fakeregfile_64x64``
     - 234.1
     - 234.1
   * - 1 x ``fakeram_256x64``
     - 702.2
     - 702.2
   * - Total
     -
     - 3,183.5

For a standard-cell area A_std, the core is W x H with
W = sqrt(1.5 (A_std + 3,183.5) / 0.52) and H = W / 1.5, rounded to whole
sites and rows. The first estimate of 175 x 117 um (20,475 um\ :sup:`2`)
holds 10,647 um\ :sup:`2` at 52% and so leaves 7,464 um\ :sup:`2` for
standard cells, about 0.139 um\ :sup:`2` a cell at 53,700 cells. The first
synthesis (run flow-01) gave 59,529 cells, of which 13,815 are flops, and
9,630 um\ :sup:`2` of standard cells counted with their scan flops. Run
flow-03, on later RTL, gave 59,456 cells and 13,812 flops. The outline
follows below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - First estimate
     - Run flow-01
     - Run flow-03
   * - Standard-cell area (um\ :sup:`2`)
     - 7,464
     - 9,630
     -
   * - Placed area (um\ :sup:`2`)
     - 10,647
     - 12,814
     -
   * - Core at 52% (um)
     - 175 x 117
     - 192.24 x 128.25
     - 192.19 x 127.44
   * - Die (um)
     -
     - 194.40 x 130.41
     - 196.51 x 131.76

Since run flow-03 the core's corner and height are whole numbers of rows
(0.27 um) that are also whole numbers of M4 track pitches (0.048 um), which
gives steps and a margin of 2.16 um. The SRAMs flush with the north and
south edges then sit on the M4 track grid, which their pins need (section
7.2). The RTL is frozen at commit 11b3cbb. At the first placement of the
frozen RTL (run flow-04) the standard cells with their scan flops take
9,623.5 um\ :sup:`2`, so the placed area is 12,807 um\ :sup:`2`, the core
at 52% and 3:2 is 192.19 x 127.44 um and the die 196.51 x 131.76 um. This
outline is fixed.

The outline is the macro's slot in the DSP floorplan, so the flow takes the
core from its settings (``FP_CORE_WIDTH`` 192.186 um and ``FP_CORE_HEIGHT``
127.44 um, with the margin of 2.16 um) and no longer from the netlist's
area. It stops if either length is not a whole number of sites or row
steps. A later netlist is placed on the same core. The 833 ps netlist of
release 2.0 holds 9,813.6 um\ :sup:`2` of standard cells with scan flops,
53.1% of the core at the floorplan and 53.8% after placement (run
grid-01).

The floorplan check (scripts/check_floorplan.tcl, ``make
check-floorplan``) holds the core to the frozen area at 52% and 3:2, and
holds the outline, every macro's place and orientation and every signal
pin's shape to the floorplan of release 2.0 (release 1.2's until release
2.1). It reads them from a reference in tests/cases/floorplan_release20/,
which scripts/floorplan_reference.py writes from the floorplan DEF of
release 2.0 (commit 4717a34, ``make floorplan``): 10 macros, 117 signal
pins, and 63 supply shapes of VDD and VSS, release 2.0's M9 straps over
the SRAMs among them, so 119 pins in all. Every supply shape of the
reference must still be drawn, and the grid may add others (section 7.4).
The pin table written from release 2.0's floorplan equals flow/pins.tsv.
On a copy of release 2.0's reference with one M9 strap moved by 2 nm and
one pin by one track, the check failed on a floorplan of the present flow
with those two faults, and it passed on the true reference. The
floorplan's own utilization is reported and not judged, since it follows
the netlist on a fixed outline. On a copy of the floorplan of run grid-01
with one lane SRAM moved by 2 nm and one pin by one track, the check failed
with those two faults.

7.2 Macro placement
-------------------

ASAP7 allows macro orientations R0, R180, MX and MY only, so a 90-degree
rotation is illegal, and the lane SRAMs cannot lie along the edges. They
stand upright (8.36 um wide, 33.6 um tall) in four columns, flush with the
north and south core edges. Column c holds lane c on the south edge and lane
7-c on the north edge, so the reference hop runs east along the south row,
turns north in the last column (lane 3 to lane 4) and runs west along the
north row. All lane SRAMs are placed MY, with its pins on its east edge, and
each lane's logic lies east of its SRAM, between the SRAM and the broadcast
spine that runs east along the middle of the core.

A column is an SRAM plus a channel of 14 um wide, because narrower rows
beside a macro get no tap cells. That width also holds the cells of its two
lanes at 52%, which would need 16.2 um at 1.0 GHz and 16.3 um at 833 ps (run
grade-01). The east strip is likewise the range-sum SRAM plus a channel.
The flow sets both at these widths, so the macros stand where release 1.2
has them on the fixed outline. The sizes of run flow-01 are listed below,
with x in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Item
     - Run flow-01
   * - Lane column width
     - 22.41 um (SRAM 8.36 um, channel 14.05 um)
   * - Lane columns
     - x = 72.96 to 162.60 um
   * - Spine band between the SRAM rows
     - 61.05 um high (128.25 - 2 x 33.6)
   * - East strip (range-sum SRAM and a 14 um channel)
     - 30.72 um
   * - Bin buffer SRAM (MY, at the west end of the spine)
     - 4 um west of the first column, centred in height
   * - West area for input stage, canceller, block former, FFT, FIFO
     - about 62 um wide
   * - Range-sum SRAM (R0, flush with the east core edge)
     - top 25 um below the core top
   * - Halo around each macro
     - 1.08 um, taps every 25 um

The range-sum SRAM leaves the north-east corner to the ring node, and the
CORDIC and result stream sit beside it in the east strip.

The SRAM pins are 24 nm squares on M4, and the router reaches such a pin only
where an M4 track runs through it. An M5 track that crosses a pin near its
inner side also draws a via whose M4 enclosure reaches into the macro, next
to the ends of its M4 supply stripes, and run flow-03 saw 1,572 spacing
violations from it at one lane column. Each macro therefore sits on the M4
track grid with its pin edge 4 nm inside an M5 track, so that no M5 track
crosses a pin, and each lane column is one track pitch wider than the
figure above to keep the 14 um channel. With these rules the route of run
flow-03 closed without a violation.

7.3 Pins
--------

The pins stand where release 1.0 placed them, because the DSP top wires
them there. The flow places every port from a pin table (flow/pins.tsv),
which scripts/floorplan_reference.py writes from the floorplan of release
1.2, and it stops on a port without a row or a row without a port. The pin
placer had set them by edge as listed below, ordering each edge by the
netlist. Pins on the north edge are on M5, and pins on the west and east
edges on M4.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Ports
   * - North
     - ``ref_valid``, ``ref_i``, ``ref_q``, from 1 um east of the core's
       west edge to 35 um from the die corner
   * - West
     - ``bs_valid``, ``bs_frame``, ``bs_i``, ``bs_q`` (north half),
       ``clk``, ``rst_n`` (just south of the middle), ``scan_en``,
       ``scan_in`` (south)
   * - East
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,
       ``ring_out_valid``, ``ring_out_data`` (top 25 um), ``res_valid``,
       ``res_ready``, ``res_last``, ``res_data`` (below), ``scan_out``
       (south quarter)

The reference span ended at the smaller of 35 um and 2 um short of the first
lane column. With the first northern SRAM at x = 72.96 um in run flow-01, the
full 35 um was used, well west of the northern SRAMs. The reference pins of
release 1.2 lie from 33.42 to 34.97 um, and the floorplan check still holds
them within 35 um of the north-west corner.

7.4 Power grid
--------------

Signals use M1 to M7, and M8 and M9 carry power. The grid has M1 followpins
(18 nm wide, 0.54 um apart for each net) with M2 followpins over them, joined
by V1 along the rails, and vertical M9 straps, 0.62 um wide and 8 um apart
for each net, with a via stack down to M2 at every crossing of a rail of
their own net. The same M9 straps run on over the SRAMs and reach their M4
supply stripes through M4 to M9 stacks. Over every SRAM each net has a
second strap, 2 um east of its own (below). The macro's supply pins are its
M9 straps.

Three rules of the kit's deck shaped the grid in run flow-04. Without the M2
followpins the stacks' V1 cuts sat on bare M2 pads and broke the V1
corner-spacing rule (V1.S.3). A stack's M5 and M7 pads are as wide as the
strap above them, and the deck allows M7 no wider than 640 nm (M7.W.2) and no
M5 width that is an even multiple of 24 nm (M5.W.3), which sets the strap
width to 0.62 um. M8 carries no strap, because over the cells a horizontal M8
strap would shadow the rails beneath it from every stack, and over the SRAMs
an M8 stack breaks the M7 width rule.

The strap pitch follows from the drop along the M1 rails, which are thin
(about 70 ohm/um in the kit's layer data). A rail fed at both ends of a span
L and loaded evenly with a current i per um drops r i L\ :sup:`2` / 8 at the
middle. The standard cells are assumed to draw about 35 mW at 0.7 V (TT)
spread over the 17,300 um\ :sup:`2` outside the macros of the first outline,
which is 2.9 uA/um\ :sup:`2` or i = 1.56 uA per um of rail. This load is an
estimate until the workload run gives the activity. The drop at five feed
pitches is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Feed pitch L (um)
     - Rail drop (mV)
     - Share of 0.7 V
   * - 32
     - 14.0
     - 2.0%
   * - 25
     - 8.5
     - 1.2%
   * - 20
     - 5.5
     - 0.8%
   * - 15
     - 3.1
     - 0.45%
   * - 8
     - 0.9
     - 0.12%

With M1 alone the drop takes the whole 2% budget at 32 um. Each net's straps
and their via stacks must therefore stand 25 um apart or closer. The grid uses
8 um for each net (VDD and VSS straps 4 um apart). Each stack then feeds
8 um of rail, about 12.5 uA, and a stack of single cuts from M1 to M9 has
about 100 ohm in the kit's layer data, which adds about 1.2 mV (0.17%). The
M2 followpins (about 46 ohm/um) in parallel bring the rail to about
28 ohm/um and its drop at 8 um to about 0.05%. The drop of the standard-cell
rails below the M9 pins is therefore about 0.3% or less by this estimate.

The SRAMs set the drop instead. Each draws its current through the few M4 to
M9 stacks where an M9 strap crosses its M4 supply stripes, and the
received-bin SRAM had a single VDD strap over it. Sign-off's static drop in
run flow-04 is listed below for the strap widths that the deck allows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - M9 straps, 8 um apart for each net
     - Drop (%)
     - DRC
   * - 0.5 um wide
     - 2.058
     - clean
   * - 0.62 um wide
     - 1.907
     - clean

The worst point is at the received-bin SRAM, 13.35 mV below 0.7 V, inside the
limit of 2% by 0.09 points, with the power taken over the whole testbench
run. Over the workload's stimulus and drain alone (from run signoff-07) it
is 14.5 mV, 2.069%, over the limit, and 1.10% with the SRAMs at the
specified power alone (section 9). The figure rests on the macro power as sign-off
counts it, the specified 3 mW and 4 mW plus the clock-pin energy of the
SRAMs' Liberty (about 2.7 pJ a cycle for each clocked pin), which counts the
SRAMs twice.

Release 2.0 therefore feeds the SRAMs through twice as many stacks. Over
every SRAM the grid adds a strap of each net a quarter pitch (2 um) east of
that net's own strap, so that VDD and VSS stand in pairs 2 um apart and each
net crosses the macro twice in every 8 um. The added straps run the whole
core height, because only a whole strap is a pin and a strap that ends at
the macro has no feed of its own. They also reach the rails in the lane
channels. The flow finds the SRAMs by their masters and places a strap
wherever its centre lies over the macro's supply stripes and inside the
core, which gives 15 straps. The straps over each SRAM are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SRAM
     - VDD straps
     - VSS straps
   * - Received-bin SRAM
     - 2 (1 before)
     - 2 (1 before)
   * - Lane SRAMs, column 0
     - 2 (1 before)
     - 3 (1 before)
   * - Lane SRAMs, columns 1 to 3
     - 2 (1 before)
     - 2 (1 before)
   * - Range-sum SRAM
     - 4 (2 before)
     - 4 (2 before)

A VSS strap of release 1.2 already crossed the west edge of the lane
SRAMs of column 1 by 38 nm, too little for a cut (88 warnings of the grid
builder, as in release 1.2), and it is not counted above. In run grid-01 the
router finished with no violation on this grid. The drop of run grid-01 at
833 ps is listed below, with the grid of release 1.2 rebuilt on the same
routed database and the same power. Sign-off counts each SRAM at its
Liberty power plus 3.6 or 4.8 mW (73.3 mW for the ten SRAMs, 103.7 mW in
all), and the own check (``make ir-macro-power``) takes the SRAMs either so
or at their specified power alone.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Static drop at 833 ps (run grid-01)
     - Release 1.2 grid
     - Release 2.0 grid
     - Worst point
   * - Sign-off, VDD
     - not run
     - 1.365%
     - received-bin SRAM
   * - Sign-off, VSS
     - not run
     - 0.883%
     - received-bin SRAM
   * - Own check, counted as sign-off, VDD
     - 2.686%
     - 1.034%
     - received-bin SRAM
   * - Own check, counted as sign-off, VSS
     - 2.300%
     - 1.110%
     - received-bin SRAM
   * - Own check, specified SRAM power, VDD
     - 1.323%
     - 0.913%
     - a clock buffer beside lane 4
   * - Own check, specified SRAM power, VSS
     - 1.136%
     - 0.917%
     - a cell beside lane 0

Sign-off's worst point is 9.56 mV below 0.7 V at (65.76, 65.81) um. Judged
against the 1.0 GHz limits, with the workload at 1,000 ps (86.7 mW, 61.3 mW
of it in the SRAMs) and each SRAM at its Liberty power plus 3 or 4 mW, the
same database reads 1.142% on VDD and 0.739% on VSS at the same point. At the
specified SRAM power the worst point leaves the SRAMs for the rails of the
standard cells in front of their pin edges, so the own check reads the same
with the SRAMs at 3 and 4 mW. The own check treats every strap as an ideal
source and sign-off every pin shape, which is why the two differ. All drop
figures rest on the SRAMs' typical-only views and are estimates.

7.5 Clock tree
--------------

The core clock enters on the west edge and is balanced to the registers by
the tree builder. The tree is built from SLVT cells (BUFx4, BUFx8 and BUFx12,
with a BUFx16f root), with at most 24 registers on a leaf and a skew limit
of 30 ps, and its wires are estimated on M5. Before the tree is built, each
unit's clock gate, an x1 RVT gate in the RTL, is sized to ICGx4 in SLVT,
because it drives the first net of its unit's whole subtree. The ring
clock has its own small tree in the east.

The clock-tree, global-route and ECO stages each write the figures of the
tree to ``N_clock.txt`` among their reports: latency and skew of both
clocks at SS and FF, the largest unshared part of a register pair's
``clk`` tree, both clock spreads at the reference port and the lead of
every SRAM clock pin. Latency and skew are taken midway between early and
late arrival, so that the derates cancel. The figures of the grade's runs
are listed below, at SS on estimated wires after the tree (timing-01) and
on the ECO stage's extraction of the routed design (timing-05).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``clk`` figure at SS (ps)
     - timing-01, tree
     - timing-05, routed
     - Target (section 11.5)
   * - Mean insertion delay
     - 411.7
     - 229.9
     - at most 250
   * - Skew
     - 61.4
     - 24.1
     - at most 20
   * - Largest unshared part of a register pair
     - 344.0
     - 173.5
     - at most 150
   * - Both clock spreads at the reference port
     - 124.7
     - 75.8
     - at most 76

Timing-01 used the release 1.2 tree (RVT buffers, x1 gates) at 833 ps. On
the timing-03 placement, with the SRAM gates hung as in release 1.2, SLVT
buffers took the mean from 467.8 to 297.0 ps and the sized gates to
260.4 ps, and the tapped SRAM gates below brought it to 235.9 ps. The tree builder stays in one
piece from the west pin, so its first branch lies about 70 ps down the
tree, and the unshared part stays near 175 ps. A trunk to the die centre
built ahead of the tree was taken apart by the tree builder, which rebuilds
every buffer of the clock network, so the planned trunk is not built.

The SRAM clock pins hang on a branch of their own that arrives early, by
at least 40 ps at FF (design review, R10). Each SRAM has its own copy of
its unit's clock gate (ICGx8DC in SLVT since run window-01, same enable
and scan enable) beside it, and that copy is clocked from the tree net two levels above the
unit's gate through a BUFx16f tap buffer placed at that net's driver. Where
a net nearer the root has its driver within 30 um of the SRAM, the copy
taps that net instead. The received-bin unit's gate hangs four levels deep,
and two levels up ended on a leaf net 46 um away, with a lead of 21.4 ps
at FF on the tree of run timing-04. The level-1 net's driver stands 16 um
from that SRAM, which gave 57.0 ps on the same placement. Hung
on the tree net directly, as in release 1.2, the wires to the ten SRAM
gates loaded nets that the tree builder had balanced, which raised the
mean register arrival by 29 ps and the skew from 16 to 37 ps. Tapped three
levels up, the copies of the eastern SRAMs were reached through wires of
about 150 um and lagged the registers by up to 40 ps at FF, so the copies
stay two levels up. The leads of run timing-05 on its routed wires are
listed below, at FF as the SRAM clock check measures them on wires that it
extracts itself (``make port-clock``), and at SS from the ECO stage's clock
report. They rest on the typical SRAM view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - SRAM (run timing-05)
     - Lead at FF (ps)
     - Lead at SS (ps)
   * - Lane SRAMs 0, 1 and 5 to 7
     - 42.5 to 47.3
     - 53.8 to 60.7
   * - Lane SRAMs 2 to 4
     - 38.8 to 39.6
     - 49.6 to 51.3
   * - Range-sum SRAM
     - 35.7
     - 51.8
   * - Received-bin SRAM
     - 51.6
     - 64.6

Four SRAMs lead by less than 40 ps, so the SRAM clock check fails on run
timing-05 (on timing-04 it failed on four as well, the received-bin SRAM
at 23.7 ps). Their inputs are held by hold cells instead, the fallback of
section 11.5, and hold at FF met on every SRAM input after the ECO stage.
Run signoff-09 still had four SRAMs between 33.7 and 39.9 ps at FF.

In that run the ICGx4 copy took 44 to 51 ps at FF to drive the 50 fF of a
two-port SRAM's clock pins and its own input wire. ICGx8DC takes about
15 ps less at that load, and with it every SRAM but the range-sum SRAM led
by 44.6 ps or more (run window-01). The range-sum SRAM stands farthest from
the root, at the east edge, and its tap two levels up stood 137 um away
with 26 ps of delay in that wire alone, so it led by 38.5 ps. A buffer
halfway along that wire gained nothing (38.2 ps), because its own delay
took back what the two shorter wires saved, and the gate placed halfway
lost 20 ps on a lane SRAM, because it then drives the long wire as well as
the SRAM. The range-sum copy therefore taps the root net, which skips two
tree levels of about 32 ps for a longer wire, and leads by 60.3 ps. Every
SRAM then leads by 46.2 ps or more at FF in the SRAM clock check on its
own extraction of run window-01.

7.6 Port budgets
----------------

Port budgets count from the mean clock arrival at the macro's registers.
Each port has a buffer. Behind it the sample and ring inputs are registered
by flops, and the outputs come from flops. The buffers are put in once the
scan chains are stitched, because sign-off's electrical check requires a
buffer between a port and its logic. The time left inside the macro at the
grade's 833 ps is listed below, with the worst setup slack at SS and hold
slack at FF of run timing-05 after the ECO stage, in the flow's own
extraction.

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 20 20

   * - Ports
     - Budget (ps)
     - Left inside (ps)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``ref_*`` input
     - 650
     - 183
     - +13.2
     - -12.9
   * - ``bs_*`` input
     - 400
     - 433
     - +184.9
     - +15.5
   * - ``res_ready`` input
     - 450
     - 383
     - +23.7
     - +21.7
   * - ``res_*`` outputs
     - 450
     - 383
     - +114.9
     - +44.2
   * - ``ring_*`` ports
     - 4,500
     - 5,500
     - over 5,000
     - met
   * - scan ports
     - half the period
     - 416.5
     - met
     - met

The reference port is the tightest. Its 17 input registers are placed in a
region 10 um deep along the north edge, reaching 10 um past the reference
pins on either side, and in runs timing-04 and timing-05 each lies within
12.1 um of its pin. Further register stages carry the samples to the canceller. The
result stream's output register and skid entries (103 registers) are placed
in a region 10 um wide beside the ``res_*`` pins. The range-sum SRAM stands
between those pins and the rows, so the region ends 1.08 um west of the
SRAM and the wires to the pins cross over it. The ring ports cross no clock
boundary before their first flop.

``res_ready`` is not registered, because a ready taken through a flop first
would repeat or lose a word. It steers only the enables of the output
register and the two skid entries of the result stream.

The reference port fails hold at FF, by 16.4 ps in run timing-04 and
12.9 ps in run timing-05. Both clock spreads at SS came to 74.0 and
75.8 ps, inside the 76 ps that section 11.5 allows, but that window is
worked at SS, and hold binds at FF, where the
data path is about 2.3 times faster than at SS while the tree is only 1.6
times faster. On ``ref_q[0]`` in run timing-04 the path through the input
buffer and one hold buffer takes 64.8 ps at SS and 28.5 ps at FF. Hold at FF needs
27.4 ps of clock spread, 10 ps of uncertainty and 7.6 ps of library hold,
about 45 ps, which is about 103 ps of the same cells at SS, while setup at
SS leaves the path 833 - 650 - 30 - 31.3 - 32.4 = 89.3 ps. No sizing of
cells meets both. The window of section 11.5 must be worked again with
hold at FF, and the remedies are a smaller hold spread at FF or hold delay
that changes less with the corner, such as wire.

Sign-off's slack and electrical checks (``--only slack,electrical``) agree
on the databases of runs timing-04 and timing-05, as listed below. The
electrical check passed on both, setup met in both modes at every corner,
and hold failed on the reference port alone, in capture and in shift
alike. Every scan link met hold in shift.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Run
     - Worst setup
     - Hold at FF
     - Hold at TT
     - Hold at SS
   * - timing-04
     - +4.7 ps
     - -15.8 ps, 17 ends
     - -10.5 ps, 11 ends
     - -1.9 ps, 2 ends
   * - timing-05
     - +16.1 ps
     - -14.8 ps, 17 ends
     - -9.6 ps, 17 ends
     - -2.7 ps, 1 end

Release 2.0 meets the window with SLVT cells on the port's paths. In run
signoff-09 the path of ``ref_q[6]``, an RVT input buffer and one RVT hold
buffer, took 91.9 ps at SS and 36.7 ps at FF, 2.5 times faster, and its
RVT flop needs 21.2 ps of setup at SS. The what-if swaps below were timed
on that database with sign-off's parasitics, one corner a session, and
give the worst slack in ps of the 16 data ports (run window-01).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Cells from the port to its register
     - Setup at SS
     - Hold at FF
   * - As routed (RVT)
     - +1.7
     - -1.5
   * - SLVT register
     - +10.5
     - -1.9
   * - SLVT register and SLVT buffers
     - +40.3
     - -9.8
   * - The same and one SLVT BUFx2
     - +25.2
     - -1.4
   * - The same and two SLVT BUFx2
     - +8.3
     - +6.9

The SLVT flop needs 8.8 ps less setup for 0.4 ps more hold, and an SLVT
buffer costs about 16 ps of setup for 8 ps of hold, where an RVT delay
costs about 2.5 ps for each. The clock-tree and ECO stages therefore swap
every cell from a reference port to its register to SLVT
(``flow/ref_port.tcl``) and put SLVT BUFx2 in front of the register while
one more raises the worse of setup and of hold less 3 ps, by which the
flow's extraction reads this hold above sign-off's. These cells keep their
flavour through the Vt recovery. The hold delay so stays in cells, and no
wire or clock is tuned for it.

7.7 Repair after routing
------------------------

The ECO stage (flow/eco.tcl) runs on every routed database before the GDS is
written. It extracts the routed wires, times them in both modes (capture in
the scenes ss and ff, scan shift in shift_ss and shift_ff, as every layout
stage does since run timing-02), and repairs slew, capacitance and fanout
misses, setup under 5 ps and hold under 0 ps. Only the new and resized
cells are legalized, and only their nets are routed again. The fill is
placed afterwards. A routed database without a miss is written through
unchanged, and every change is listed in reports/6_eco_changes.txt. The
stage stops the build if the repaired database still misses timing.

The timer checks the scan input of every scan flop in capture too, since
the Liberty's scan-enable condition on those checks is not applied, so the
scan links within one clock are timed at the functional period as well as
in shift. The links between the clocks are bounded in capture like the
crossings (section 11.4).

Beyond those repairs the stage raises every hold end at FF to a slack of at
least 10 ps at sign-off wherever the end's setup slack exceeds 100 ps. Flat timing at
the top can read hold inside a block a few ps worse than the block alone,
because the top's clock source and its OCV reach the block's clock pin, so
the macro keeps that margin itself. The ends under 10 ps are almost all scan
links between neighbouring flops, with hundreds of ps of setup slack, and a
delay cell (BUFx2) in front of the pin costs them nothing. The general hold
repair added about ten buffers for each such end, so the stage puts a single
cell before each one instead.

The flow's extraction and the sign-off extraction differ by a few ps. On the
database of run signoff-02 the flow's worst setup slack at SS was 7 ps below
sign-off's, but its hold slack at FF on the ends under 25 ps lay between
2.9 ps below and 3.6 ps above sign-off's. That run padded the ends to 10 ps
in the flow's timing, and sign-off then read 8.5 ps. The stage therefore aims
at 14 ps in its own timing (ECO_HOLD_TARGET), 10 ps plus the largest
difference seen.

The stage's figures of the two routed runs of the grade are listed below,
at SS for setup and at FF for hold. Each run put a BUFx2 before about 960
hold ends, routed about 1,500 nets again with no violation, and stopped
the build on the 17 reference-port registers (section 7.6).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Setup before
     - Hold before
     - Setup after
     - Hold after
   * - timing-04
     - +15.4 ps
     - -17.8 ps
     - +0.8 ps
     - -16.4 ps
   * - timing-05
     - +13.2 ps
     - -13.0 ps
     - +13.2 ps
     - -12.9 ps

In timing-04 the general hold repair took the reference port's setup
slack without meeting its hold, and in timing-05 it left the port as it
was.

7.8 Vt recovery
---------------

The Vt recovery (flow/vt_recovery.tcl) swaps standard cells of the closed,
routed database from SLVT and LVT to RVT of the same footprint, by slack,
timed with the parasitics of the closed database's own sign-off run.
Placement, wires and the clock tree stay as they are, so only the GDS is
written again.

The closed design already meets the Vt mix of the specification (SLVT at
most 25% and RVT at least 30% of the cells), so the recovery serves leakage
alone. The ten SRAMs give 1.289 mW of the TT leakage in their views, which a
swap cannot reach. The standard cells give about 46 uW. A first recovery
with floors of 10 ps for setup and 5 ps for hold (run vt-01) took setup at SS
from +32.2 to +10.3 ps for 12.3 uW. The paths that then set the slack were
multiplier and update paths of the canceller, the FFT twiddle stages and a
lane, all between flops of standard cells and timed with the kit's SS
views, none through an SRAM view. The SRAM paths kept 249 ps of setup slack
and 28.7 ps of hold slack.

The recovery therefore keeps the closed design's worst setup slack at SS and
worst hold slack at FF as its floors, and gives up no slack at either corner.
A batch of swaps is kept only if both floors hold and no slew or capacitance
limit is newly broken. On the database of run signoff-01 that still saved
10.7 uW (standard cells 46.2 to 35.5 uW at TT), nearly all that the 10 ps
floor saved.

The floors must be timed as sign-off times them. The layout tool's default
model of gate inputs that switch together read the closed worst setup of run
signoff-04 0.8 ps below sign-off, and the recovered macro then signed off
0.6 ps below the closed one. The recovery therefore times with that model
off, as the timing views are written (Integration Notes, section 3.1). The
two timers still differ by about 0.2 ps on some paths, so no setup end may
come within 0.5 ps of the floor (VT_FLOOR_MARGIN) unless it was there in the
closed design, and such ends keep their closed slack (run vt-02).

7.9 Spare cells
---------------

The macro is placed twice in the DSP, and once its base layers are made a
fault can be mended only in metal. Clusters of spare cells in the base layers
give such a change its gates and flops. They are the only cells of the macro
that serve no function until a change uses them, and they are kept for that
purpose alone. The clock-tree stage puts them in with flow/spares.tcl, once
the trees are built and timing is repaired, and legalizes the cells that the
clusters cover. The trees are therefore built on the placement of release
1.0, which is unchanged up to that point, and keep their cells, places and
latency.

A change to this design is most likely to be a few gates of control logic (a
condition, an enable, a count limit), a select between two values, a bit
flip or compare in the datapath, or a new register that delays or holds a
signal, each next to the logic that it changes. Every cluster therefore holds
the cells below, all RVT.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Cell
     - Count
     - Use
   * - ``INVx2``
     - 2
     - inversions, such as the QN output of a new flop
   * - ``BUFx2``
     - 1
     - drive for a new load, or a delay on a new short path
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - general logic, and any small function from the two
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a 2:1 select with one inverter, or an and-or term
   * - ``XOR2x1``
     - 1
     - a bit flip, a compare or a parity term
   * - ``AND2x2``
     - 1
     - the synchronous reset of a new flop (D gated by the domain's
       synchronized reset), as synthesis builds it for every other flop
   * - ``SDFHx1``
     - 2
     - a new register, the scan flop that every other register uses
   * - ``DFFASRHQNx1``
     - 1
     - a register with a reset pin, where no gate is free for a
       synchronous reset (its release is then timed as recovery and
       removal)
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the ties of the cluster

A cluster holds 16 cells and 2.3 um\ :sup:`2` in two rows about 4.6 um
long. Three flops a cluster give a change two or three new registers in
either clock domain from one cluster, and more from its neighbours.

The clusters follow the logic. The core is cut into 8 x 5 tiles of 24.0 x
25.5 um. Each tile with cells gets one cluster, and a tile that holds more
than its share of the cells gets as many as its share of 40 clusters calls
for. Within a tile the clusters go to the centres of k-means groups of its
cells, and each cluster is named after the unit with most cells in its
group. A unit of at least 200 cells that heads no cluster gets one at the
centre of its cells. Every standard cell must then lie within 25 um
(Manhattan) of a cluster, since 25 um of M2 or M3 wire adds about 1 kohm and
5 fF, a few ps at SS, so that the nearest cluster does not set a changed
path. Each cluster is placed as it is chosen, and a cell farther than 23 um
from every placed cluster gets a cluster of its own, which leaves 2 um for
the legalization that follows. In run signoff-04 this gave 51 clusters and
816 cells, 1.20% of the 67,909 standard cells of the final database, and
every standard cell within 23.2 um of a cluster.

No cluster may touch an SRAM or its halo, the 4 um strip in front of an
SRAM's pin edge where its pin nets and hold cells run, or the 4 um around a
port. Nor may it touch a clock cell (a cell that drives a clock net), its
rows and the rows next to them within 1 um of it, so that legalization does
not move the tree. The roots of each tree (the first two levels of cells
below its clock port, where the trunk splits) keep 8 um clear. A cluster is
moved to the nearest site where both its rows are free of taps and
keep-outs.

Every input is tied to the cluster's TIELOx1, except SETN of the reset flop,
which is tied to its TIEHIx1. The reset flop is therefore held in reset,
and its state is known in a four-state simulation. The clock pins of the
flops are tied low, so the flops are no sinks of the clock trees and draw
no clock power. Every output is left open. A later change that uses a spare flop takes its CLK
off the tie net and joins it to a leaf net of its clock next to the cluster
(a clock buffer's output, or the output of the unit's clock gate for a gated
register). The leaf then has one more sink, so the change must be timed
again at SS and FF, hold included. A spare flop can also join a scan chain
by metal, because its SI and SE pins are free.

The spares are placed FIRM and marked dont_touch, with their tie nets. The
repair of the routing and ECO stages leaves dont_touch cells and nets as
they are, and the database refuses to remove or rewire them. Legalization
does not move FIRM cells, the ECO stage locks only cells that are PLACED,
and the Vt recovery swaps only LVT and SLVT cells. The spare
check (scripts/check_spares.tcl, make spares) runs on both databases. It
reports the spares by type and by unit region and the worst distance from a
standard cell to a cluster, and fails unless every spare stands with the
master, place and orientation that the clock-tree stage gave it, is fixed
and dont_touch, has every input on a tie of its cluster and drives no load.

Free spare flops are outside the scan chains. In release 1.1 the chains
hold all 13,812 functional flops, so the shift figures (chain lengths, shift
cycles and the scan shift simulation) are those of release 1.0, and the 153
spare flops take the scanned share of all flops from 100% to 98.9%. In
release 1.2 the twelve spare flops that the change uses join the chains in
metal (section 7.10). The spare cells' own pins cannot be observed, so a stuck-at
fault count would take them as untestable. The project has no such figure.

In a changed database the check also reads the change's plan. Every pin
that the plan names must be on the plan's net, the other inputs of a used
spare stay tied, and the spares are listed as used and free by type.

7.10 Metal change of release 1.2
--------------------------------

Release 1.2 adds ACC_SAT (Interface, section 6.3) in metal only. Its base
layers are those of release 1.1, whose closed and recovered databases the
flow of the 1.1 sources still builds, and the same change is made on each.
The RTL, model and testbench of the flag are a patch (eco/acc_sat.patch),
which make applies to a copy of the sources (section 10). The change's
logic is listed below, by the RTL register that it builds.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Register
     - Clock
     - Next state and cells
   * - ``write_sat`` of each lane
     - the lane's gate
     - write & (pos_i | neg_i | pos_q | neg_q), from the lane's four
       overflow selects of the accumulator multiplexer and the next state of
       its write enable (~rst & acc_5): AND2, NOR2, INV, AOI22, SDFH
   * - ``st_sat_seen`` (sequencer)
     - the sequencer's gate
     - ~rst & OR of the eight lane flags: four NAND2 and two NOR2 on the
       way from the lanes, AND2, NOR2, SDFH
   * - ``acc_sat_window`` (ring node)
     - ``clk``, ungated
     - ~rst & (st_sat_seen | window & ~load): OAI22, INV, NOR2, SDFH
   * - ``snapshot[132]``
     - the core gate of the ring node
     - load ? window : snapshot, through five BUFx2 on the window's output:
       AOI22, SDFH
   * - ``status_ring[132]``
     - the ring gate
     - ~ring_rst & (copy ? snapshot : status): INV, AOI22, INV, NOR2, SDFH
   * - ``ring_out_data[4]``
     - the ring gate
     - the old next state ORed with (read of FLAGS) & ~ring_rst & status:
       two NOR2, AOI22, INV, and the register's D moved to its output

The window runs on the free core clock, because the ring node's core gate
is closed between snapshot requests while saturating writes go on. The free
clock reaches its flop about 90 ps before the gated clock reaches the
snapshot flop, so five spare buffers delay the window for hold.

eco/acc_sat_plan.py writes the plan from the closed base. It finds each net
that the change taps by simulating the cone in front of the registers that
already use it, 4,096 random vectors against the RTL's own function (the
overflow selects against the 25-bit sum of section 3.5, for example), and
it takes the cells from the nearest clusters with the type free. Where
several nets carry the function (the buffered reset trees, say), it takes
one wired no higher than M4, so that adding a pin does not move wires on the
upper masks. Each new flop is clocked from the leaf of its domain's tree
nearest to it, and each lane's flag from the leaf of its nearest
accumulator data register. The plan checks that the nets it taps carry
their functions over the same vectors, and that FLAGS reads gave 0 in bit
4. It does not simulate the spare cells that it connects, and its random
sums seldom land exactly on a rail, so sign-off's equivalence and RTL checks
are the proof of the change (run eco-01 shows a fault that only they
caught). The clusters
used are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Cluster
     - Cells
     - Job
   * - ``spare_lane0_0``, ``lane1_0``, ``lane2_0``, ``lane3_0``,
       ``lane4_1``, ``lane5_1``, ``lane6_0``, ``lane7_0``
     - 5 each
     - the lane's flag (one SDFH, AND2, NOR2, INVx2 and AOI22), and a hold
       buffer in ``lane4_1``
   * - ``spare_lane2_1``, ``lane5_0``, ``lane5_2``, ``lane6_1``,
       ``ref_fifo_1``, ``ref_fifo_2``
     - 1 each
     - the OR of the lane flags on its way to the sequencer
   * - ``spare_seq_0``
     - 10
     - ``st_sat_seen`` and the window, a hold buffer, the snapshot's AOI22
       and the copy select's inverter
   * - ``spare_ring_node_0``
     - 6
     - the status bit and the snapshot flop, a hold buffer
   * - ``spare_seq_1``
     - 5
     - the FLAGS read, a hold buffer
   * - ``spare_seq_2``
     - 1
     - a hold buffer

The change uses 69 of the 816 spares (12 of 102 SDFH, 9 of 51 AND2, 15 of
102 NOR2, 4 of 102 NAND2, 12 of 102 INVx2, 11 of 51 AOI22, 1 of 51 OAI22, 5
of 51 BUFx2) and moves 251 pins (including the scan links below).
eco/acc_sat.tcl moves the pins on the routed base, takes out the wire of
each net that lost a pin (the tie nets of the 18 clusters used, the old D
net of ``ring_out_data[4]`` and the scan links that were cut), and routes
the changed nets in the layout tool's session for small edits, held to M2 to
M4. The nets that only gained a pin keep their global routes, and most keep
their wires as well. The session took out the detailed wires of four of
them, which were then routed again. No cell is added,
removed, moved, resized or swapped, and sign-off's frozen check holds the
base layers, pins, pin order, outline, ports and the masks M6 to M9 with
their vias to the 1.1 database. M1 to M5 change. The router also moved two
or three neighbouring nets, with a few segments on M5.

Every new flop joins a scan chain of its clock in metal. It is linked in
front of the nearest chain flop on the same clock tree whose scan input
comes from a flop and whose scan nets are wired no higher than M4, and it
takes that flop's scan enable. The window's scan output is its delayed copy,
linked in front of a snapshot flop of the gated core clock, so that the link
meets hold as the snapshot bit does. No link is made behind a
synchronizer's first stage. The chains grow from 1,725 to 1,729 flops to
1,726 to 1,734, the scan shift simulation runs on the new lengths from the
plan's chain list, and all 13,824 functional flops are scanned.

The change was short of nothing at the lanes: each lane's cluster held
every type that its flag needs. Three findings stand against the spare
design of section 7.9. The ring node has one cluster of its own, so its three
AOI22 terms come from three clusters up to 26 um apart. A cluster has one
BUFx2, so the five hold buffers of the window come from five clusters, up
to 28 um from the snapshot flop. The x1 RVT gates behind the lanes' late
overflow selects leave the thinnest new paths of the recovered macro
(section 8.4). A next base would give the ring node and the sequencer two
clusters each, each cluster two BUFx2 or a delay cell, and clusters at the
lane adders an AOI211 or AO22 to take the four selects in one stage.
Release 2.0 does so (section 11.6).

8 Verification
==============

8.1 Model
---------

A Python model fixes all widths, roundings and saturations of sections 2 and
3, and computes the result as defined in section 1.1. It generates the unit
vectors of the FFT, the CORDIC and the canceller, and the testbench cases
with their expected result words and status bytes. The RTL must match it bit
for bit.

8.2 Testbench
-------------

The self-checking testbench of the top is written from this specification
and the Interface document. It reads the model's cases, drives the ports
cycle by cycle, checks each result word and the status bytes read over the
ring, and checks each forwarded ring byte against a reference of the node.
Its twelve runs are listed below by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Covers
   * - ``+case=workload``
     - four frames of 17 blocks at the minimum gap, sets of two frames,
       ``res_ready`` high, no frame dropped, and the throughput figure
   * - ``+case=reset_core``
     - a core reset of 64 cycles in mid-frame, and a frame 400 cycles after
       it accepted because the gap history is cleared. In release 1.2 also
       frames that end exactly on a rail or one step past it, with ACC_SAT
       windows in which each lane 0 to 7 saturates alone next to windows
       that read 0, a lone saturating write in cycles L - 2, L - 1, L and
       L + 1 of a snapshot load, sums exactly at a rail that read 0, and a
       core reset in mid-window with a snapshot loaded after it
   * - ``+case=reset_ring``
     - a ring reset of 4 ring cycles in a 136-block frame with saturating
       accumulators, then a frame with the defaults. In release 1.2 a
       second ring reset in mid-window, FLAGS read in the first ring cycle
       after it, and a window that reads 0 after one that read 1
   * - ``+case=reset_both``
     - both resets together at their minimum lengths in mid-frame, from a
       random start. In release 1.2 also in mid-window, after frames on the
       I low rail, with FLAGS read in the first ring cycle after the reset
   * - ``+case=cfg_boundary``
     - three core resets between frames, each with a write of INV_SHIFT sent
       during the reset whose synchronized toggle changes one core edge
       before the reset's release edge, on it and one edge after it, and a
       frame after each reset that must use the written values. Then a
       write 50 cycles before a marker (either value allowed for that frame
       alone), and ENABLE cleared and set again
   * - ``+case=short_gap``
     - markers at gaps of 600, 1,276 and 1,279 cycles (dropped) and 1,280
       (accepted)
   * - ``+case=stall``
     - ``res_ready`` low until a pass is dropped, and short stalls during a
       set
   * - ``+case=slip``
     - late, missing and surplus reference samples
   * - ``+case=last_partition``
     - reflectors in partition 15 at F' = 17, and in release 1.2 a frame
       whose only saturating write is its last one (lane 7, bin 63)
   * - ``+case=nec_converge``
     - canceller convergence on a strong connector echo
   * - ``+case=abort``
     - an early marker, an early sample, a missing sample and samples beyond
       F' blocks
   * - ``+test=resets``
     - ring registers and packets, the pairing FIFO, each reset alone and
       both together at their minimum lengths from a random start and from
       idle with every clock gate closed, each reset in every cycle of a
       ring write, a configuration transfer and a status snapshot, an access
       in the first cycle after each reset, and a FRAME_BLOCKS write swept
       over 51 distances around a marker

From release 1.2 the model lists every saturating accumulator write with
its place among the writes that ACC_WRITES counts, and the testbench
predicts ACC_SAT for every snapshot from that list and the window of the
Interface document, section 6.3. It checks bit 4 in every FLAGS read, and
fails a case that misses a window edge or a lone lane that it aims at. The
cases of release 1.2 are written by the patched generator at build time.

The two clocks are asynchronous, so the testbench lets their phase drift.
It drives both in whole ps: the core clock at its period rounded up to an
even number of ps (834 ps for 0.833 ns) and the ring clock at 10.012 ns
from 3.701 ns, so that every ring edge falls on an odd ps and never meets a
core edge, and the ring edge moves through every core phase (by 12 ps a
ring cycle at 1.0 ns). The model times every figure that depends on the
ring (probe length, probe to load, configuration delay, guards) from the
edges that the testbench drives at the case's period, and the generator
aims each window edge through them. Each case records the core period and
ring clock that it was made for, and the testbench fails a run whose
period differs. A flags probe reads ACC_WRITES and FLAGS as five read
packets back to back, which keeps the ring for about 37 ring cycles. The
cases are written for 1.0 ns and for 0.833 ns, the period of the 1.2 GHz
grade (section 11.7), and all twelve runs pass at both, with every window
edge of ``+case=reset_core`` hit (``make bench`` and ``make bench-1200`` at
commit f056df4, and run signoff-06). The generator aims the core resets of
``+case=cfg_boundary`` from the same edges and refuses a case whose toggle
change misses its offset from the release edge (section 11.7).

The workload run prints ``FIGURE macs_per_cycle``, the accumulator writes read
from ACC_WRITES over the sum of 128 F' cycles of its accepted frames, which
must be at least 8.0. Unit testbenches check the FFT, the CORDIC, the
canceller, the ring node, the input stage and the range sum against the
model's unit vectors or their own references.

Sign-off runs of the testbench are named below by their output folders. In
the first run on the full top (bench/so1) the eleven case runs matched the
model bit for bit and the workload gave a throughput of 8.0 MACs per cycle.
The two runs that start from random register values (``reset_both`` and
``resets``) stopped at 1 ns on RTL assertions that fired before the first
reset acted. The assertions are now armed by the first reset, and in the
latest run (verif/so9) all twelve runs pass, with the throughput figure at
8.0.

The coverage check (verif/so10) reached 100% of lines and 99.5% of branches.
The only arms left are the saturation of the range sums, which no legal
traffic can reach, because a set sums at most 255 frames of 18-bit
magnitudes (66,846,465, below 2\ :sup:`32`). The mutant check passed with
30 of 30 mutants caught over all modules and 19 of 20 in control logic
(verif/so11), and with 29 of 30 and 16 of 20 on a second draw (verif/so12).
Each survivor has a written reason (a power-saving enable, a clock gate's
test pin, or a register whose extra loads repeat its value). The testbench
does not check the scan ports, which the RTL ties low and which have no
functional value.

8.3 Assertions
--------------

The RTL asserts the three hazards of the schedule in each cycle, and the
testbench runs with the assertions on.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Hazard
     - Module
     - Assertion
   * - Window
     - ``block_former``
     - no sample is read before it is written or after it is overwritten
       (off while the frame is aborted)
   * - FIFO
     - ``ref_fifo``
     - no push when full without a pop, and no pop when empty
   * - Bin budget
     - ``otdr``
     - each lane write matches the bin buffer read of the same bin and slot
       ``LANE_DEPTH`` + 1 cycles earlier, in all lanes and both slots, and
       that count plus the broadcast fits the 8 cycles of section 4.3
   * - Reference hop
     - ``otdr``
     - each even-slot write of lane i stores the reference that lane i-1's
       odd slot read for the same bin, ``LANE_DEPTH`` - 3 cycles earlier
   * - Pass read
     - ``mac_lane``
     - no pass read addresses a word whose accumulate is still in the lane
   * - Result stream
     - ``res_stream``
     - the registered enable terms equal those computed from the present
       occupancy and read issue

8.4 Sign-off
------------

Sign-off is the ``signoff`` command on the level ``otdr`` in the modes
``func`` and ``shift``, at SS, TT and FF, for two configurations of release
1.2: the changed closed macro (signoff/otdr.toml) and the changed recovered
macro (signoff/otdr_vt.toml). Each compares its netlist with the
resynthesized patched RTL and with that RTL, and freezes the base layers,
pins, pin order, outline, ports and the masks M6 to M9 of its own release
1.1 base. ``make signoff`` builds the closed 1.1 base from the RTL, extracts
it with sign-off's extraction, runs the Vt recovery, makes the change on
both bases (section 7.10), and signs off and checks each changed macro.
``otdr`` is one flat level, so its sign-off timing is already flat.

The figures of release 1.2 are listed below, from the clean run signoff-05
(commit 2b12b50), with release 1.1 (runs signoff-04 and vt-02) beside them.
New paths are those that start or end at a used spare or end at
``ring_out_data[4]``. Figures through the SRAMs rest on their typical-only
views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.1 closed
     - 1.2 closed
     - 1.1 recovered
     - 1.2 recovered
   * - Worst setup slack at SS (``func``)
     - +26.0 ps
     - +26.0 ps
     - +26.3 ps
     - +12.8 ps
   * - Worst setup slack at SS, new paths
     -
     - +166.1 ps
     -
     - +12.8 ps
   * - Worst hold slack at FF
     - +11.8 ps
     - +11.9 ps
     - +11.8 ps
     - +11.9 ps
   * - Worst hold slack at FF, new paths
     -
     - +14.9 ps
     -
     - +14.6 ps
   * - Worst setup slack at SS (``shift``)
     - +763.0 ps
     - +762.1 ps
     - +763.0 ps
     - +762.1 ps
   * - Static drop, VDD
     - 1.907%
     - 1.907%
     - 1.907%
     - 1.907%
   * - TT leakage
     - 1.336 mW
     - 1.336 mW
     - 1.324 mW
     - 1.324 mW
   * - SLVT and RVT share of cells
     - 5.4%, 80.7%
     - 5.4%, 80.7%
     - 3.9%, 89.2%
     - 3.9%, 89.2%
   * - Wire length
     - 318,341 um
     - 320,044 um
     - 318,341 um
     - 320,048 um

Placed cells (68,528) and cell area (10,487 um\ :sup:`2`) are those of
release 1.1. Both runs of signoff-05 passed every check of the command,
the frozen check, DRC, LVS, gate-level simulation (24 of 24), coverage
(100% of lines, 99.5% of branches), mutants (30 of 30, 19 of 20 in control
logic), the lock and twelve planted faults among them. The project's scan
shift simulation, four-state check, Vt mix, SRAM clock lead, spare-cell
check and floorplan check passed on both changed databases. The recovered
macro's worst path is now lane 5's new flag, behind the accumulator's late
overflow select (section 7.10). Release 1.0 (run signoff-03) had +31.9 and
+32.3 ps of setup and +12.5 ps of hold.

Run signoff-06 repeated the sign-off with the testbench of section 8.2 on
databases equal byte for byte to signoff-05's, and both configurations
passed. Its workload power over the whole run was 75.3 mW, lower than
signoff-05's 77.9 mW, because the new testbench waits longer before line 0.
From run signoff-07 the power is taken over the workload's stimulus and
drain alone. That gives 86.6 mW and a VDD drop of 2.069%, which fails the
2% limit by the SRAMs' double count alone (section 9), and both
configurations end SIGNOFF OPEN on that one pending item.

9 Open figures and items
========================

The items below are open. The static drop on VDD, as sign-off counts it
over the workload's stimulus and drain, is 2.069%, over the 2% limit (run
signoff-07). Sign-off counts the SRAMs twice, as the specified macro power
plus their Liberty's power (design review, R12), and with the SRAMs at the
specified power alone the drop is 1.10% on VDD (``make ir-macro-power``).
The item is listed in signoff/pending for both configurations. Runs before
signoff-07 took the power over the whole testbench run, whose quiet
configuration lead-in lowered it (1.907% in signoff-05). Every timing and power figure through
the SRAMs rests on their typical-only views and is an estimate. The surviving
mutant of the canceller (the load condition of the error sign, number 101,
102 in the draw after the ring node's fix and 103 after the lane stage)
cannot be seen at the ports under legal traffic. Release 2.0's coverage
reads 100% of branches because the range sum's clamp became an OR of
registered flags, not a select, and the clamp is still reached only by the
range-sum unit testbench. Result bits 19 to 25 are never 1 in
the top-level cases, because bit 19 needs at least three frames at
full-scale magnitude and bit 25 over 128. The range-sum unit testbench
drives them, with sums preloaded near 2\ :sup:`32`, but no netlist
simulation does. The four-state check cannot see a missing reset on nine
registers that clear themselves while the clocks run during reset. The
spare cells' own pins would count as untestable in a stuck-at fault figure,
which the project does not have.

Release 1.2 leaves these open. The recovered macro's setup margin fell from
+26.3 to +12.8 ps, to the new flag of lane 5, because the spares behind the
accumulator's overflow selects are x1 RVT gates (section 7.10). Each lane
saturates alone in only one window of the top-level testbench, on one rail,
and the sweep of the load cycle uses lone writes of a few lanes. A ring
reset between a snapshot's load and its copy, and a core reset that clears
the acknowledge before the ring takes it, lose that window's saturating
writes (Interface, section 6.3, and design review R20 and R24). The
ring-node unit testbench sweeps both resets across the handshake of a
saturating window, and no top-level run does. The plan's scan-link rules look only at
the cell that drives a follower's scan input (design review R23). Releases 1.0 to
1.2 make no configuration copy when the ring stores a write in the core
cycle that ends at the core reset's release (Interface, section 6.1, and
design review, G8), and the core then keeps its defaults until the next
configuration write. Release 1.2, the 1.0 GHz product until release 2.0 is
signed off, keeps the fault, with the host's recovery stated in the
Interface document. The tree of release 2.0 fixes it (section 11.7). The
fix has run on RTL only, so no netlist of the changed ring node has been
simulated, proved equal to the RTL or searched for crossings yet. The
case ``+case=cfg_boundary`` aims its three core resets from the
generator's model of the clock edges, and the locked testbench does not
measure the offsets that it hits. The testbench reads the counters once,
after the drain, and a core reset clears them, so in that case the
counters of the three frames before the last reset are not checked, only
their result words. The router moved a few neighbouring nets on M5, so the
frozen check holds M6 to M9 with the vias V6 to V8 only, and V5 is not
checked.

10 Changes after RTL freeze
===========================

The RTL was frozen at commit 11b3cbb, and releases 1.0 and 1.1 were built
from it. Release 1.1 added spare cells in the base layers (section 7.9) and
changed no RTL. Release 1.2 added ACC_SAT for the DSP's host, which must
know when a correlation that it reads was clipped: a MAC lane accumulator
that saturates (as long frames do, in run ``+case=reset_ring``) gives wrong
range bins with no sign of it at the ports. Its base layers were those of
release 1.1, so the change was in metal only. The range sums cannot
saturate under legal traffic (section 8.2), so only the lanes count.
Release 2.0 fixes the configuration copy after a core reset, moves or
restructures logic for 833 ps and adds a lane stage (section 11.3). The
fix changes the configuration after a reset, and the stage moves every
lane write, ACC_WRITES and ACC_SAT one cycle later after the samples. Each
change is listed below with the report, review finding or failing test
that calls for it. Release 2.1 clocks the SRAM ports and the register
banks that load rarely through clock gates of their own, for power, which
changes no port, register or cycle seen at the ports (section 12), and
mends the ring node's configuration copy under a ring reset.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Release
     - Change
     - RTL, model and tests
   * - 1.2
     - FLAGS bit 4, ACC_SAT (Interface, section 6.3)
     - ``mac_lane`` gains ``write_sat``, ``otdr_seq`` ``st_sat_seen`` and
       ``ring_node`` ``acc_sat_window`` with status bit 132. The model
       records the saturating writes, the testbench predicts ACC_SAT for
       every snapshot, and the lane and ring-node unit testbenches check
       it. All of it is the patch eco/acc_sat.patch on the frozen sources,
       and the layout is the metal change of section 7.10.
   * - 2.0
     - Configuration copy in the first core cycle out of reset, whatever
       the update toggle does (Interface, section 6.1). Called for by
       design review G8 and the failing ``make bench-periods`` (0.85 and
       0.95 ns) and ``make fault-cfg-copy``.
     - ``ring_node`` gains ``rst_last`` and ``copy_request``, and
       ``toggle_seen`` follows the synchronized toggle. The copy's unit
       test joins ``make unit``, and ``+case=cfg_boundary`` gains three
       core resets aimed at the release edge (section 11.7).
   * - 2.0
     - Range sum: ``old_word`` loads after every low half, zero for a set's
       first frame and the SRAM read data otherwise, with a flag per half
       that bits 31:18 are all ones, which with the carry out of bit 17
       selects the clamp (section 3.7). Called for by run grade-01 (range
       sum -87.1 ps at placement at 833 ps) and design review G7.
     - ``range_sum`` gains ``old_full``. The range-sum unit testbench gains
       two stages with stale read data before a first frame, which fail on
       a copy without the clear.
   * - 2.0
     - Result stream: the six enable terms that do not depend on
       ``res_ready`` are registered a cycle ahead, one copy for each byte
       (section 3.7). Called for by run grade-01 (``res_ready`` -11.0 ps,
       the port budget and the ready's fan-out).
     - ``res_stream`` gains ``in_valid_next`` and the ``terms`` registers,
       and its clock gate opens for the read issue. Two new assertions.
   * - 2.0
     - Operand copies for the lane multipliers (section 3.5). Called for by
       run grade-01 (MAC multiply -68.9 ps at placement, 111 ps of buffers
       on the broadcast operand) and design review G3.
     - ``mac_lane`` gains ``op_bin`` and ``op_ref``, one of each for the
       products II, QQ, QI and IQ, and takes the bin one cycle after the
       command. ``bin_broadcast`` drives ``lane_word`` from its pair
       register. The lane unit testbench drives the bin one cycle later.
   * - 2.0
     - Lane products in carry-save form, added in the rounded-product stage
       through one 4:2 compressor and the 25-bit adder (section 3.5).
       Called for by run grade-01 (MAC multiply, arithmetic depth of 19
       cells) and design review G3.
     - New module ``carry_save_multiplier``. ``prod_sum`` and
       ``prod_carry`` replace ``prod_ii`` to ``prod_iq``.
   * - 2.0
     - Accumulator saturation decided from the signs beside the add, and
       the accumulator base registered a cycle ahead of it (section 3.5).
       Called for by run grade-01 (MAC add and saturate -68.2 ps, the add,
       the compare after it and ``write_sat``) and design review G9.
     - ``over_i`` and ``over_q`` replace the compare with ACC_MAX and
       ACC_MIN and set ``write_sat``. A SAT proof on a miter showed the
       result and the flag equal to the compare for every input.
       ``base_i`` and ``base_q`` replace ``acc_5_i``, ``acc_5_q`` and
       ``load_5``.
   * - 2.0
     - Operand copies and carry-save products in the FFT twiddle stages
       (section 3.4). Called for by run grade-01 (twiddle multiply of
       stages 3 and 6, -45.7 and -34.6 ps).
     - ``op_z`` and ``op_coef`` replace ``z_re``, ``z_im``, ``coef_cos``
       and ``coef_sin``, and ``prod_sum`` and ``prod_carry`` the four
       products. The FFT unit testbench is unchanged.
   * - 2.0
     - Assertions of the reference hop and of the bin budget with the lane
       depth as one localparam (section 8.3). Called for by design review
       G3 and G6.
     - Assertions only. Each was seen to fire on a scratch copy.
   * - 2.0
     - A lane stage: the multiply takes R+4 and R+5, and the lane
       read-to-write depth D goes from 5 to 6, so lane writes, ACC_WRITES
       and ACC_SAT come one cycle later after the samples (sections 3.5,
       4.3 and 11.3, and Interface, section 6.3). Called for by run
       depth-01 (rounded product +28.5 ps at global route at 833 ps, under
       the 40 ps of section 11.3) and design review G3, G6, G9, G10 and
       G11.
     - ``mac_lane`` gains ``pair_sum`` and ``pair_carry`` (a 4:2
       compressor for each part), ``hop_6``, ``acc_6`` in the gate enable
       and a stage of the sideband registers. The bin budget assertion's
       ``LANE_DEPTH`` is 6, and the assertion ``pass_after_write`` is new.
       The model's first write of a slot comes 162 cycles after its first
       sample, the generator wrote ``reset_core`` again, and the lane unit
       testbench expects writes one cycle later and drives a lone
       even-slot command.
   * - 2.1
     - One clock gate for each SRAM port in the wrappers, enabled by the
       port's access or the domain's reset and opened by ``scan_en``, on
       the unit's ungated clock (sections 5 and 12.2). Called for by the
       power table of run power-01 (36.1 mW of SRAM Liberty power, charged
       on every edge of a port whether it is enabled or not) and design
       review P1.
     - The three SRAM wrappers gain ``rst``, ``scan_en`` and
       ``u_write_gate`` and ``u_read_gate`` (``u_gate`` for the single
       port), and their instances in ``mac_lane``, ``bin_buffer`` and
       ``range_sum`` connect them. The model is unchanged. The
       ``sram_ports`` unit test drives the wrappers' inputs in idle cycles
       and fails with a write gate held open.
   * - 2.1
     - Bank clock gates in the block former (each of the 64 received and
       32 reference words and the write position) and the reference-bin
       FIFO (each of its 64 entries), with the recirculating muxes removed
       and the load conditions unchanged (sections 3.3, 4.2 and 12.2).
       Called for by run power-01 (2,072 and 1,052 enable flops clocked in
       every cycle of their units' gates, 2.2 mW).
     - ``block_former`` gains ``u_write_gate`` and
       ``g_received[k].u_word_gate`` and ``g_reference[k].u_word_gate``,
       ``ref_fifo`` gains ``g_entry[k].u_entry_gate``. New unit
       testbenches ``block_former_tb`` and ``ref_fifo_tb`` change the
       inputs in every cycle, so that a gate held open is seen, and the
       FIFO testbench fills the FIFO from every write pointer.
   * - 2.1
     - Bank clock gates in the canceller (samples, delay line, hold copy,
       outputs, taps), the input stage (each pairing FIFO entry, the frame
       settings, the sample outputs), the range sum (``low_mag``,
       ``old_word``, the write word) and the sequencer (status counters,
       pass and set state), each with its bank's load condition and the
       reset only where the bank has one (sections 3.1, 3.2, 3.7 and
       12.2). Called for by run power-01 and the review of the plan.
     - ``nec`` gains five gates, ``in_stage`` six, ``range_sum`` three and
       ``otdr_seq`` two, and ``pass_busy`` now clears on every edge of the
       set gate that is not a reset or a pass start. The range sum's
       ``old_word`` gate also opens on the core reset, which clears the
       word, because the four-state check of run signoff-11 found it
       unknown after reset and in two scan chains. The canceller and
       input-stage unit testbenches check that the sample outputs hold
       between samples.
   * - 2.1
     - Ring reset: the configuration registers keep their values through
       the reset and take the defaults with the release flip, the toggle
       is cleared from the reset's second cycle, and the core makes no
       copy while the synchronized ``ring_rst_last`` is high and copies
       where it falls (section 6, Interface, sections 7.3 and 7.4). Called
       for by design review P6, whose two cases fail on the ring node of
       release 2.0.
     - ``ring_node`` gains ``ring_release``, ``u_sync_ring_reset``,
       ``ring_held``, ``held_end`` and ``count_restart``. The model takes a
       ring reset's defaults at its release. ``+case=reset_ring`` and
       ``+case=reset_both`` gain the two scenarios of P6, and the ring-node
       and configuration-copy unit testbenches assert that the registers
       change only at a toggle flip.

11 The 1.2 GHz speed grade
==========================

The faster line terminal runs its datapath clock at 1.2 GHz. Release 2.0
is this macro's speed grade for it: a new implementation with new base
layers, the function of release 1.2 (ACC_SAT included), the same ports and
the same slot in the DSP floorplan, so that either grade fits the slot.
This section is the grade's plan and what has been built of it. The RTL
changes of section 11.3 are made, with the lane at D = 6. Run signoff-09,
the first whole sign-off of the macro built at 833 ps, failed on the
reference port's hold at FF (-1.5 ps, with +1.7 ps of setup at SS), on
the SRAM clock lead and on two faults of the flow and the configuration.
Run window-01 closed the first two (sections 7.5 and 7.6), and run
signoff-10 gave SIGNOFF PASS in all four configurations.

11.1 Targets
------------

The grade's targets are the specification's limits for the grade
(signoff/otdr_1200.limits.toml). Those that differ from the 1.0 GHz grade
are listed below with the reason for each.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Target
     - 1.0 GHz grade
     - 1.2 GHz grade
     - Reason
   * - ``clk`` period in ``func``
     - 1,000 ps
     - 833 ps
     - the faster terminal's datapath clock
   * - Input delay, ``ref_*``
     - 650 ps
     - 650 ps
     - wire and launch delay in the DSP top, which does not shrink with the
       clock, so 183 ps of the period are left inside the macro
   * - Input delay, ``bs_*``
     - 400 ps
     - 400 ps
     - as above, 433 ps left
   * - Input and output delay, ``res_*``
     - 450 ps
     - 450 ps
     - as above, 383 ps left
   * - SRAM power, each 128x64 and 64x64
     - 3 mW
     - 3.6 mW
     - switching power, which scales with the clock
   * - SRAM power, 256x64
     - 4 mW
     - 4.8 mW
     - as above

The ring clock (10 ns, asynchronous), scan shift (10 ns), the uncertainty
(30 ps setup, 10 ps hold), the SS corner with 5% OCV and hold at FF, the
layers (signals on M1 to M7), the static drop of 2% per rail, the outline
(die area 25,880 to 25,900 um\ :sup:`2`) and the throughput of 8 MACs per
cycle are those of the 1.0 GHz grade. The Vt mix (SLVT at most 25%, RVT at
least 30% of the cells) applies to the hand-off macro of the grade as well.

11.2 Measurement at 833 ps
--------------------------

Run grade-01 synthesized the release 1.2 RTL at 833 ps, placed it on the
present floorplan (outline, ten macros and 119 pins equal to release 1.2's)
with scan flops, clock gates, 5% OCV and the uncertainty in, built a trial
clock tree with its repair, and timed both databases at SS on placement
parasitics. Nothing was routed. The figures are listed below, with the
1.0 GHz flow's on the release 1.1 databases beside them. Figures through the
SRAMs rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.0 GHz placed
     - 1.2 GHz placed
     - 1.0 GHz tree
     - 1.2 GHz tree
   * - Cells (no taps or macros)
     - 62,790
     - 64,522
     - 67,364
     - 69,222
   * - Utilization
     - 54%
     - 54%
     - 56%
     - 57%
   * - SLVT and RVT share of cells
     - 7.4%, 76.4%
     - 13.4%, 69.8%
     - 5.2%, 80.3%
     - 10.6%, 75.2%
   * - Worst setup slack at SS
     - -51.3 ps
     - -87.1 ps
     - 0.0 ps
     - -1.7 ps
   * - Failing setup endpoints
     - 24
     - 288
     - 0
     - 4 (reference port)
   * - Worst hold slack at FF
     -
     -
     -
     - -28.7 ps (reference port)

The failing paths at placement and the thinnest paths after the tree fall
into the classes below, by the unit and stage where they end. The slack is
the worst at SS in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - Unit and stage
     - Placed
     - Tree
     - Worst path dominated by
   * - Range sum
     - -87.1
     - +66.2
     - two wide selects (first-frame clear, clamp) and their buffers
   * - MAC multiply (R+4)
     - -68.9
     - +21.5
     - arithmetic depth (19 cells), 111 ps of buffers on the broadcast
       operand
   * - MAC add and saturate (R+6)
     - -68.2
     - +45.3
     - the 24-bit add, the saturation compare after it, ``write_sat``
   * - FFT twiddle multiply, stages 3 and 6
     - -45.7
     - +24.4
     - arithmetic depth
   * - Canceller tap multiply
     - -32.7
     - +27.0
     - arithmetic depth
   * - Result stream, ``res_ready``
     - -11.0
     - +18.0
     - the port budget and the ready's fan-out (103 ps)
   * - Reference port
     - +60.5
     - -1.7
     - clock insertion: the OCV spread of the tree (section 11.5)

The received-bin path itself has room in every stage but the arithmetic:
after the tree the bin SRAM read keeps +539.5 ps, the broadcast +189.3 ps
and the operand registers +178.3 ps. Every SRAM is clocked 82 to 170 ps
ahead of the flops at SS, and no SRAM read binds. The trial's scaled power
is 93.6 mW and its scaled static drop 2.29% on VDD and 1.94% on VSS, at the
received-bin SRAM, against the 2% budget (run grade-01, section 7, an
estimate from the ratio of two runs of the layout tool's own analysis
applied to the sign-off figures of run signoff-05). The same ratio on the
workload window of run signoff-07 (86.6 mW, 2.069%) gives about 104 mW and
2.48%, as sign-off counts the SRAMs, and about 1.32% with the SRAMs at the
grade's specified power alone.

11.3 RTL changes
----------------

The changes are planned in the order below, the cheapest first. The first
two classes change no latency at a port or register.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Class
     - Changes
   * - Logic moved between existing stages
     - The range sum loads ``old_word`` in the cycle after every low half
       of a word, with zero for the first frame of a set and the SRAM's
       read data otherwise, so that the first-frame select sits behind the
       SRAM read (+508.7 ps) and not in the add. A first frame issues no
       read, so the register must load then too. The clamp select is built
       once for each 32-bit half of the word. The broadcast stage
       loads one copy of the operand register for each of a lane's four
       multipliers, which takes the operand's fan-out and its hold buffer
       out of the multiply cycle. The result stream computes every part of
       its skid enables that does not depend on ``res_ready`` one cycle
       ahead, so that the ready meets one gate before each enable.
   * - Arithmetic restructured
     - The lane's four products leave the multiply stage in carry-save
       form, and the rounded-product stage (R+5, +31.6 ps) adds the two
       pairs through one 4:2 compressor ahead of its 25-bit adder. The
       accumulator's saturation is decided beside the add: overflow is
       taken from the signs of the base, of the scaled product and of the
       sum, the rail is chosen by the base's sign, and ``write_sat`` comes
       from the same overflow bits, so no compare follows the adder. The FFT
       twiddle multipliers and the canceller's tap multipliers give their
       products in carry-save form to the adder of the same stage.
   * - A stage added
     - The multiply takes the one stage that the received-bin budget still
       allowed (below). Its second cycle (R+5) holds the 4:2 compressor, so
       the rounded-product stage (R+6) keeps the 25-bit adder alone.

Before the stage, the received-bin path took 7 of its 8 cycles, so at most
one stage could be added between the bin buffer read and the lane write.
The trial does not need it: after the tree every lane stage meets setup, and
the broadcast and operand stages have over 170 ps to spare, so the lost
cycle for placement is not needed either. The stage is assigned to the
multiply, whose worst path is the worst lane path at placement (-68.9 ps).
The depth D is decided before the grade's testbench is locked, from a
trial of the first two classes taken to global route: the stage is added
if any lane's multiply or rounded-product stage keeps less than 40 ps of
setup at SS, a margin that the Vt recovery and a later metal change on the
lanes can use. The add and saturate stage, which lost 13.5 ps to the
metal change of release 1.2 (section 7.10), is held to the same 40 ps by
the saturation decided beside the add, since the added stage does not
relieve it. D = 6 was decided by the trial at global route (run depth-01),
and the changes below went in together. The RTL, the model and the cases
now hold the column with the stage.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - Without the stage
     - With the stage
   * - Lane read-to-write depth D
     - 5
     - 6
   * - Bin buffer read to lane write
     - 7 of 8 cycles
     - 8 of 8 cycles
   * - Multiply
     - R+4
     - R+4 and R+5, the partial products summed in carry-save form in
       the first cycle
   * - Rounded product, add and saturate
     - R+5, R+6
     - R+6, R+7
   * - Reference hop registers after lane i-1's ``read_ref``
     - exactly one (``hop_5``)
     - exactly two, in every lane
   * - Lane clock gate enable
     - ``acc_2`` to ``acc_5``, ``write_en``
     - also the added stage's valid, and the sideband registers (load,
       odd, bin, reference, old accumulator) gain a stage
   * - Bin budget assertion in ``otdr``
     - 6 cycles
     - 7 cycles
   * - ACC_WRITES and ACC_SAT, from the lane's write enable w
     - w + 2
     - w + 2, one cycle later after each sample
   * - Last lane write after the frame's last sample t (section 4.5)
     - t + 164
     - t + 165
   * - Pass decision and pass start (section 4.5)
     - t + 162, t + 163
     - unchanged
   * - Margin at the minimum gap (section 4.5)
     - 97 cycles
     - unchanged

The reference hop is worked out again for both columns. Partition 2i takes
its reference from lane i-1's odd slot, which is read one cycle after lane
i's even slot and whose read register holds the reference in cycle 3 after
lane i's even read. In cycle 4 that register already holds the
even reference of the next bin, so the value is there for one cycle only,
and the hop must reach lane i's write register in exactly cycle D - 1,
through exactly D - 4 registers after ``read_ref``. With D = 5 that is one
register, as in release 1.2, and after the trial tree the hop registers
keep +178.3 ps with the other operand registers. With D = 6 every lane's
hop has two registers (or takes its value from lane i-1's ``ref_4`` and
keeps one), which also gives the long hop from lane 3 to lane 4 across the
east end a cycle of its own for each register. A new assertion in ``otdr``
checks that the reference of each even-slot write of lane i equals the
reference that lane i-1's odd slot read for the same bin, because the bin
budget assertion checks only the address and the cycle. ACC_WRITES and
ACC_SAT count from the lane's write enable, so they move with the write and
keep the rule of the Interface document, section 6.3, relative to it. The
pass keeps its start at t + 163 with D = 6, because every lane word's pass
read still comes at least 22 cycles after its last write (section 4.5), so
the frame gap margin stays 97 cycles. Only the writes move, which changes
the write cycles of the model and of the generator, the ACC_SAT window
edges that the cases aim at, and the sentence of the Interface document,
section 6.3, on when a write enters a snapshot relative to the samples.

The D = 6 build was taken to global route at 833 ps (``make grt``, four
threads, at commit ab9bbfe), and so was the D = 5 tree of the same flow
(commit 22e2b49), which gives the figures of run depth-01 again. The lane
stages of both are listed below, as the worst setup slack at SS in ps from
the flow's slack table by unit and stage, run on each database with two
rows added for the multiply's second cycle and the hop registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Lane stage
     - D = 5
     - D = 6
     - Rule
   * - Multiply, products (R+4)
     - +62.0
     - +70.8
     - 40 ps, met
   * - Multiply, 4:2 compressor (R+5)
     -
     - +390.0
     - 40 ps, met
   * - Rounded product
     - +28.6 (R+5)
     - +89.9 (R+6)
     - 40 ps, met
   * - Add and saturate
     - +45.4 (R+6)
     - +48.7 (R+7)
     - 40 ps, met
   * - Operands, gate and pass data
     - +141.1
     - +251.8
     -
   * - Hop registers
     - +545.0
     - +558.7
     -

Every lane stage of the D = 6 build now keeps the 40 ps of the rule, and
the multiply's second cycle has room for more of the product tree if the
first cycle needs it later. The macro met setup at SS in both builds (worst
+7.0 ps at D = 6, +4.5 ps at D = 5, both at the reference port). The added
stage costs 1,464 registers and 1,975 cells after synthesis (68,877 cells)
and 594 um\ :sup:`2` at global route (15,454 um\ :sup:`2`, 63% of the core,
against 61%). Global routing ended 71 tracks over the adjusted capacity on 71 gcell
edges, against 47 on 46, each with free tracks left. The mean ``clk``
insertion at SS rose from 268.4 to 277.2 ps, the skew from 31.0 to 33.3
ps, and both clock spreads at the reference port from 79.0 to 88.7 ps,
against the target of 76 ps (section 11.5). Hold at FF missed by 5.4 ps
(16 ends) at D = 6 and by 16.7 ps (17 ends) at D = 5, at the reference port
in both. Neither build was taken past global route.

The generator wrote the cases again. Only ``+case=reset_core`` changed: its
frames start one cycle earlier, so that the writes it aims at keep their
cycles against the snapshot loads. The unchanged testbench takes every
latency, write cycle and window edge from the cases, and none from a fixed
lane depth. The RTL, the model and the cases are unchanged from commit
5576a8b on, and the runs below were made on them. All twelve runs pass at
1.0 ns and at 0.833 ns with every window edge of ``+case=reset_core`` hit
(``make bench`` and ``make bench-1200``), and at each of the eight periods
of ``make bench-periods``. The coverage check reached 100% of lines (1,166)
and of branches (403), and the mutant check caught 30 of 30 mutants over all
modules and 19 of 20 in control logic, its survivor the canceller's mutant
of section 9 (number 103 in this draw). ``make unit`` passes at commit
8659570, with a lone even-slot command in the lane unit test, which fails on
a lane whose gate enable lacks the added stage's valid. On scratch copies
the hop assertion fired in all twelve runs with one hop register in place of
two, and the assertion that no pass read meets a write still in the lane
fired in the lane unit test with a pass read issued right after the last bin
pair.

11.4 Constraints
----------------

The functional constraints take the core period from ``OTDR_CLK_PERIOD``,
which the flow sets to 833 ps and the sign-off configurations set for each
grade, and every other value is the same at both grades. The scan ports
take half the period, 416.5 ps at 833 ps, as the grade's limits give them.
Each crossing bound is one core period, counted without clock latency and
with no hold check, and the crossing constraints give each its own reason,
summarized below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bound
     - Reason for one core period
   * - Reset inputs to their first synchronizer stage
     - Any bound is safe for an asynchronous input. One period keeps the
       wire from the port short.
   * - Update toggle, snapshot request and ring reset into ``clk``
     - The first stage sees a change at the first or second core edge
       after it leaves the ring, as the copy and handshake latencies count.
   * - Configuration registers to the holding register
     - The load on a toggle change comes at the second core edge after the
       first stage samples the toggle, and the data leave the ring with the
       toggle, so any bound under two periods is safe for it. The load
       where the synchronized ``ring_rst_last`` falls comes 2 to 4 core
       edges after the ring edge where it fell and the registers took their
       defaults, so the same bound is safe for it. The load in the core's
       first cycle out of reset can meet a ring edge at any phase, and that
       edge's toggle change loads again 2 to 4 core edges later, so one
       period settles the data before the second load.
   * - Snapshot acknowledge into ``ring_clk``
     - A twelfth of the ring period changes none of the handshake's ring
       cycles.
   * - Snapshot register to the ring's status copy
     - The ring copies two ring edges after the acknowledge flips, so any
       bound under a ring period is safe.
   * - Scan links between the clocks, capture only
     - The scan input carries no data while ``scan_en`` is low. The timer
       still checks it and pairs the nearest edges of the unrelated clocks
       (420 ps apart at 833 ps), which OpenROAD's timer read as -25.2 ps
       of setup at SS on the clock-tree database of run timing-01. Shift
       times these links at one period and phase.

The flow times both modes as sign-off does. Every layout stage loads the
shift constraints as a second mode, in the scenes shift_ss and shift_ff
beside the capture scenes ss and ff, so the repairs time the scan links at
the 10 ns shift period and repair their hold there, and ``scan_en`` is held
in each mode instead of being left free. Each stage writes the worst setup,
TNS, failing ends and worst hold of every scene to ``N_slack.txt``. The
timer checks the scan inputs in capture as well (section 7.7), so within
one clock the links are also timed at the functional period.

11.5 Floorplan, clock tree and power grid
-----------------------------------------

The outline, the macros and the pins stay where release 1.2 has them, so
that either grade fits the slot (run grade-01 placed the grade on them).
The 17 reference-port registers and the result stream's output register
and skid entries are placed in regions at their pins (section 7.6). The
FFT, canceller and block former keep a free site on either side of each
cell, because the global router's overflow lay in those pin-dense units
(run timing-03, 35 tracks over the adjusted capacity on 34 gcell edges).
Run timing-04 ended global routing 15 tracks over on 13 edges, every edge
with free tracks left. Run timing-05, on the same placement with one SRAM
gate tapped elsewhere, ended 32 tracks over on 31 edges, so the figure
moves that much between nearly equal runs, and the padding's gain is not
shown beyond that spread. Lower M2 adjustments, a global adjustment of 0.2
and more congestion rounds left 8 to 10 tracks on the timing-04 tree, and
two free sites cost 163 ps of setup at placement. Detailed routing ended
with no violation in both runs, but the target of no overflow is not met,
and both were routed with it.

The reference port sets the clock tree. Its budget counts from the mean
clock arrival at the registers, which the timer takes late for setup and
early for hold against the port flop's opposite edge, with no credit for
the shared part of the tree. The 183 ps inside the macro, less 30 ps and
10 ps of uncertainty and about 29 ps of setup and 12 ps of hold of the
flop, leave 102 ps for both clock spreads together and the data path's
own spread, which is 10% of the path (about 6.6 ps at the 66 ps that hold
needs). The worst port flop's setup is 31.2 ps, not 29 ps, which takes 2.2
ps more. In the trial the clock spreads were 62.6 ps and 67.8 ps (130 ps)
on a tree whose mean arrival is about 430 ps at SS, 0.30 of the insertion
delay. The targets below follow from that ratio. This derivation takes
hold at SS. Hold binds at FF, where the data path is about 2.3 times
faster than at SS and the tree only 1.6 times, so the reference port
failed hold at FF by 12.9 ps in run timing-05 with both spreads inside
their target (section 7.6), and the window must be worked again at both
corners. The figures of the trial and of run timing-05 are listed below,
the latter on the ECO stage's extraction of the routed design.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock figure at SS
     - 833 ps trial (grade-01)
     - timing-05, routed
     - 1.2 GHz target
   * - Mean insertion delay of ``clk``
     - about 430 ps
     - 229.9 ps
     - at most 250 ps
   * - Both clock spreads at the reference port
     - 130 ps
     - 75.8 ps
     - at most 76 ps
   * - Skew of ``clk``
     - 20.5 ps
     - 24.1 ps
     - at most 20 ps
   * - Unshared part of any flop pair's tree
     - not measured
     - 173.5 ps
     - at most 150 ps

On internal paths the timer credits the shared part of the tree, so OCV
costs 10% of the unshared part, 17 ps at the 173.5 ps of run timing-05. The
shorter tree comes from SLVT clock buffers and root and from unit clock
gates sized to ICGx4 in SLVT, with the tree builder's wire model on M5
(section 7.5). The trunk on M5 and M6 from the west clock pin to the die
centre is not built, because the tree builder rebuilds every buffer of the
clock network, so the first branch stays about 70 ps down the tree and the
unshared part over its target. Each SRAM's gate copy is clocked two tree
levels above its unit's gate, as in release 1.2, or higher where a net
near the root passes close to the SRAM, through a tap buffer of its own.
Three levels for every copy gave less lead to the eastern SRAMs (section
7.5). Four SRAMs lead by less than the 40 ps that their hold needs (design
review, R10), by 35.7 to 39.6 ps at FF in run timing-05, so their inputs
take hold cells, the fallback planned for that case, and hold met on every
SRAM input after the ECO stage. Since run window-01 the copies are ICGx8DC
and the range-sum copy taps the root net, and every SRAM leads by 40 ps or
more at FF (section 7.5).

The window at the reference port was worked again at both corners in run
window-01. A cell delay that buys hold at FF costs about 2.5 times that in
setup at SS where it is RVT, and about 2 times where it is SLVT, and the
SLVT flop needs 8.8 ps less setup. With every cell between a reference pin
and its register in SLVT, the window at the port grew from 0.2 ps to about
15 ps on the database of run signoff-09, and the port meets hold at FF and
setup at SS without any clock figure changed (section 7.6).

The grid keeps its M1 and M2 followpins and M9 straps. The drop scaled from
run signoff-05 to 1.2 GHz was 2.29% (2.48% on the workload window of run
signoff-07), with its worst point at the received-bin SRAM, whose own drop
follows its power, 3.6 mW at the grade. Over every SRAM each net therefore
gets a second M9 strap 2 um east of its own, so that the macro's M4 supply
stripes are fed through twice as many stacks (section 7.4). The plan's
estimate was 1.3% to 1.9% on VDD as sign-off counts the SRAMs, with three
straps of each net and wider stacks over the received-bin SRAM as the
fallback.

Run grid-01 routed the 833 ps netlist on this grid, and sign-off's power
and drop checks of the grade's configuration ran on it (``--only
power,ir``, 10 minutes on three cores). Sign-off counted 103.7 mW on the
workload, 73.3 mW of it in the SRAMs at their Liberty power plus 3.6 or
4.8 mW. Its static drop is 1.365% on VDD and 0.883% on VSS, both at the
received-bin SRAM, so the drop item passes at 2% with no pending row and
the fallback is not needed. The own check gives 0.913% on VDD and 0.917% on
VSS with the SRAMs at the grade's specified power alone. The drop limit is
this block's share of the DSP grid's budget, so no margin is taken from the
top.

11.6 Spares and Vt mix
----------------------

The spares of the new base apply the findings of section 7.10. Every
cluster holds two BUFx2, so that a hold buffer or two come from the nearest
cluster. The ring node and the sequencer head at least two clusters each
(``SPARE_UNIT_CLUSTERS``). A unit with fewer clusters by the tiles gets the
rest at the centres of k-means groups of its own cells. The clusters of the
lane units also hold an AO22x1 in LVT (``SPARE_ADDER_CELLS``), which takes
the four overflow selects of a lane in one stage in place of the AOI22 and
inverter of release 1.2, so that a flag added there is not the slowest path.
Every other spare stays RVT. The cells of a cluster are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cluster
     - Cells
     - Of them LVT
     - Release 1.2
   * - Any cluster
     - 17
     - 0
     - 16
   * - Cluster of a lane unit
     - 18
     - 1 (AO22x1)
     - 16

In run grid-01 the clock-tree stage placed 57 clusters and 988 spare cells,
1.42% of the 69,404 standard cells of the routed database, against 51
clusters and 816 cells in release 1.2. The ring node heads 2 clusters and
the sequencer 3, 19 clusters stand in the lanes, and every standard cell
lies within 23.8 um of a cluster. The names of the clusters that sign-off's
planted faults use (``spare_lane0_0``, ``spare_fft_3``) are those of
release 1.2.

An unloaded LVT spare has endless slack, so the Vt recovery leaves every
spare out by name, and the spare check then finds each spare as the
clock-tree stage made it. The spare check expects the AO22 in the lane
clusters alone and the least cluster count of each named unit, and it
failed as it should when three ring-node clusters were asked for and when
the AO22 was expected in the FFT's clusters. The Vt recovery keeps its
floors at the closed figures (section 7.8) and must reach SLVT at most 25%
and RVT at least 30% of the cells on the hand-off macro. The closed database
of run grid-01 stands at 8.1% SLVT and 72.4% RVT of 70,023 cells. Its
recovery, timed on the parasitics of sign-off's extraction, swapped 9,720
of 18,716 candidates, kept its floors of -7.5 ps of setup and -25.9 ps of
hold (the closure of the grade has not landed), took the Vt mix to 5.7% SLVT
and 86.2% RVT, and left all 19 AO22 in LVT. The spare check passed on both
databases. Without the exclusion the same recovery counted 18,735
candidates and stopped on the first spare AO22, which is dont_touch.

11.7 Verification of the grade
------------------------------

The testbench of release 1.2 is correct at any core period from 0.80 to
1.00 ns (section 8.2). The grade's configuration (signoff/otdr_1200.toml)
runs it at 0.833 ns (834 ps as driven) on its own cases, and all twelve
runs pass with every ACC_SAT window edge hit. Sign-off's gate-level
simulation has run the new testbench at 1.0 ns only (run signoff-06), and
not yet at 0.833 ns. The reset lengths count cycles, and 64 core cycles are
5.3 ring cycles at 833 ps (5.1 at 0.80 ns), still over the 4 that the
ring's handshake needs, so only that sentence of the Interface document,
section 7.1, changes.

The testbench also found a fault in the ring node of releases 1.0 to 1.2
at other periods (design review, G8). Its core side held ``toggle_seen``
opposite to the synchronized toggle during a core reset, so that the first
cycle out of reset copied the configuration. If the synchronized toggle
changed on the edge at which the reset released, the two agreed in that
cycle and no copy was made, and the core kept its defaults while the ring
held the written values (Interface, section 6.1). Release 2.0 fixes it. The
register ``rst_last`` follows the core reset one cycle later and asks for
the copy in the first cycle out of reset whatever the toggle does,
``toggle_seen`` follows the synchronized toggle plainly, and either request
restarts the stable count of CFG_VALID. A copy is a plain load of the same
values, so a repeated copy does no harm, and a write that could tear it
flips the toggle and restarts the count. The holding registers, the
configuration registers and the synchronizers keep their names, so the
crossing constraints and sign-off's crossing list still find them.

Two tests aim at the release edge. The unit test of the copy (``make
fault-cfg-copy``, which ``make unit`` now runs as well) releases the reset
so that the toggle's synchronized change falls on the release edge and one
to three edges either side. The testbench's case ``+case=cfg_boundary``
opens with three core resets between frames, each with a write of
INV_SHIFT sent during the reset, and ends them so that the synchronized
toggle changes one core edge before the release edge, on it and one edge
after it. The frame after each reset must use the new INV_SHIFT and the
earlier writes, which are all off their defaults. The case's boundary
frames follow. Sign-off allows the testbench twelve runs, so the resets
share that run. They come first because a core reset clears the counters,
which the testbench reads once, after the drain, and the boundary frames'
counters are then still checked. Two writes after the last reset's frame
restore CONTROL and INV_SHIFT for the boundary frames.

The generator aims each reset from the clock edges that the testbench
drives at the case's period, refuses a case that misses its offset or
whose frames after the resets use other INV_SHIFT values, and prints the
offsets. It printed -1, 0 and +1 at 1.0 and 0.833 ns and at each of the
eight periods of ``make bench-periods``. It also refuses a boundary case
whose two outcomes differ in any frame but the one at the boundary
marker, because the model lets every write near a marker take either
value. Each refusal was seen on a broken copy of the case. A probe of the
ring node's reset and toggle, bound in for one simulator build and not
kept in the repository, saw the same three offsets at 0.833 ns and at the
eight periods on the reset and write lines that the case still uses. The
probe has not been repeated on the present case.

The runs below were made on the ring node of release 1.2 and on the fixed
one, at commit 3498e92.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Run
     - Ring node of release 1.2
     - Ring node of release 2.0
   * - ``make fault-cfg-copy``, three seeds
     - fails at every seed, at offset 0 alone
     - passes
   * - ``+case=cfg_boundary`` at 1.0 ns (``make bench``)
     - fails on the frame after the reset aimed at the release edge: 3,584
       of 4,096 words, 2,528 of them wrong from word 1,024
     - passes, and so do the other eleven runs
   * - ``+case=cfg_boundary`` at 0.833 ns (``make bench-1200``)
     - fails in the same way: 3,584 of 4,096 words, 2,524 of them wrong
       from word 1,024
     - passes, and so do the other eleven runs
   * - ``make bench-periods``, eight periods from 0.80 to 1.00 ns
     - ``+case=cfg_boundary`` fails at every period in the same way, and
       ``+test=resets`` at 0.85 and 0.95 ns
     - all 12 runs pass at every period, in 4.9 minutes on 3 cores

The design check passes in each of these runs. On release 1.2's ring node
the other eleven runs pass at 1.0 and 0.833 ns. On the fixed ring node the
coverage check reached 100% of lines (1,112) and 99.5% of branches (402 of
404, the two range-sum clamps of section 8.2), and the mutant check caught
30 of 30 mutants over all modules and 19 of 20 in control logic, in 5.0
minutes on 3 cores. Its survivor is the canceller's mutant of section 9,
drawn again under the number 102. ``make unit`` passes, the unit test of
the copy included, and so does the model's check of the committed cases.

11.8 Release 2.0 in the repository
----------------------------------

Release 2.0 starts from the sources of release 1.2. The sources that
release 1.2 kept as a patch on the frozen 1.1 sources are now the tree's
RTL, model, testbench, unit tests and cases, and the metal change's scripts
have left the build. The generator writes the committed cases at 1.0 ns
and a second set at 0.833 ns in the build folder.

One macro is built at 833 ps and signed off four ways. ``otdr_1200``
(closed macro) and ``otdr_1200_vt`` (recovered macro, with a [frozen] table
on the closed one) are judged against the grade's limits, and ``otdr`` and
``otdr_vt`` judge the same two databases against the 1.0 GHz limits, with
the functional constraints at 1,000 ps and the cases at 1.0 ns. The
constraints take the core period from one variable (``OTDR_CLK_PERIOD``),
so both grades read one file. This replaces the earlier plan, in which
the 1.0 GHz configurations left the tree at the fold: keeping them gives
the 1.0 GHz product the configuration-copy fix and the new grid as well.
Until run signoff-10 every pending row of the four named its item, its
figure and its cause, and that run left none.

Run signoff-10, a clean ``make signoff`` of commit 9614c6e, gave SIGNOFF
PASS in all four configurations with no pending row, so release 2.0
replaces release 1.2 as the 1.0 GHz product too. Release 1.2 is rebuilt
from its own commit with ``make signoff`` and ``make handoff``, which the
README's release table names. The grade's testbench is now the
locked one, so the commits of releases 1.0 to 1.2 hold another testbench
at the locked path, and their lock item reports release 2.0's testbench
when they are rebuilt, while their other checks stand.

12 Release 2.1
==============

Release 2.1 is release 2.0 with less power: the same ports, outline,
pins, macro placement and abstract, built again from RTL, and the same
function but for the ring node's configuration copy under a ring reset,
which is mended (section 6). Both
grades are judged by the same four configurations and locked limits as
release 2.0. Release 2.0 stays buildable from its own commit (4717a34).

12.1 Power budget
-----------------

The budget starts from sign-off's per-instance power of release 2.0's closed
macro at 833 ps, split by unit and by class (run power-01,
``make power-table``). The table below gives the classes, with what release
2.1 takes from each and why.

==========================  ========  ==========================================================
Class                       2.0 (mW)  Release 2.1
==========================  ========  ==========================================================
SRAM Liberty power          36.10     The Liberty energy is charged on every edge of a port, so
                                      each port is clocked only when it is accessed. At most
                                      about 2.4 mW: received-bin write port 0.9, range sum 0.5,
                                      lanes 1.0, whose ports are busy whenever their unit's gate
                                      is open.
Flops                       20.10     About 4,600 enable flops were a recirculating mux before
                                      a flop clocked in every cycle of its unit's gate. Banks
                                      that load once a sample, a word or a block get gates of
                                      their own, about 2.3 mW.
Combinational               8.43      The removed muxes. Operand isolation was planned only
                                      where the table shows idle toggling.
Clock tree                  6.68      Fewer sinks clocked in every cycle, about 1.3 mW.
Clock gates                 0.31      Grows by the new gates and taps, about 0.3 mW.
Specified SRAM power        37.20     Fixed by the limits (3.6 mW a two-port macro, 4.8 mW
                                      for the 256x64).
==========================  ========  ==========================================================

The sum of the items is about 5.7 mW against the 4.3 mW by which the
recovered macro's 108.3 mW must fall to meet 104.0 mW.

12.2 RTL
--------

Each SRAM wrapper clocks each port through a clock gate of its own, enabled
by the port's access or the domain's reset and opened by ``scan_en``. The
gates take the unit's ungated clock, so every SRAM clock pin sits behind
exactly one gate, and each port enable is a term of its unit gate's
enable, so no edge that a port uses is removed. The macro models hold
their read data while the port is idle, and the read data used after its
read cycle is therefore unchanged. A layout-only gate with another enable
would fail equivalence, which compares the macros' clock pins, so the
gates are in the RTL.

Register banks that load on one rare condition are clocked through their
own gates, with the load condition as enable and no recirculating mux:
the block former's 64 received and 32 reference words and its write
position, the 64 entries of the reference-bin FIFO, five banks of the
canceller, each entry of the input stage's pairing FIFO with its settings
and sample outputs, three registers of the range sum and the sequencer's
status counters and pass state. A gate takes the reset only where its
bank has one. The result stream stays on its unit gate. Synthesis of that
RTL gave 62,151 cells against 68,877 for release 2.0, with the same 16,882
registers, and 217 clock gates against 21. Section 10 lists the changes
with the tests that see them. Operand isolation in the FFT was not made in
this release.

The ring node's configuration copy is mended for the ring reset (section
6). The configuration registers lose their reset, and the ring's reset
flag crosses into the core through a third synchronizer. The synthesis
log counts 62,058 cells with 16,885 registers, against 62,119 and 16,882
before the mend, and every later stage builds a new layout (run
recover-03).

12.3 Layout flow
----------------

The clock-tree step handles the 19 SRAM clock pins by net. Each gated net
keeps its gate, which is placed beside its pin, sized to ICGx5 in SLVT and
clocked through a BUFx8 tap of its own two tree levels above its unit's
gate (the range sum's from the root net, through a BUFx16f). The tree
buffer that feeds the taps is sized to BUFx16f. A gated SRAM net with any
other load stops the flow. Gates that drive at most 128 flops before the
tree is built are sized to ICGx3 in SLVT and the unit gates to ICGx4 in
SLVT, so that every register's clock passes the same flavour of cells.
With bank gates of ICGx2 the clock mean at SS stayed over release 2.0's
(242.3 ps in run signoff-13, against 238.0 ps). Bank gates of ICGx3 (run
recover-01, trial ck1) took the mean to 225.6 ps and the unshared part to
204.4 ps, for 0.9 mW more in the closed macro, but the reference port's
window moved about 12 ps against the flow's reading of it, so that
sign-off read its setup at +0.3 ps: the window step aimed at offsets
measured on the ICGx2 tree. Set to the offsets that sign-off read on
trial ck1's tree (below), the same gates gave a mean of 228.5 ps, the
port +7.4 ps of hold and +8.6 ps of setup at sign-off and 103.58 mW
recovered (run recover-02, trial ck5), and they are kept.

The root buffer that a clock port drives is kept 8 um
(``CTS_ROOT_INSET``) inside the core. The M9 straps feed the M1 and M2
rails through their via stacks from both sides except at the core's
edges, and the root buffer of ``clk``, which draws the most current of any
cell, stood by the clock pin 0.65 um inside the west edge in run
signoff-12, where the own drop check read 2.000% on VSS. Kept 8 um
inside, it read 1.586% (run recover-01, trial ck3), and the longer way
from the pin adds 3.6 ps to the clock mean at SS. A tree of BUFx8 and
BUFx12 alone (trial ck4) took the mean to 218.6 ps, but its power rose by
0.8 mW, lane 4's SRAM write clock led by 30.8 ps at FF, under the 40 ps
rule, and the own drop check read 3.06% on VSS. The tree keeps BUFx4,
BUFx8 and BUFx12.

The grid's via stacks between the M2 rails and the M9 straps are two cuts
across. The six-cut stacks of release 2.0 put an M3 bar over the cells
below each strap, whose nets then left on M2 and overflowed it (run
route-01). The global-route stage routes the repaired design once more in
full and stops on any overflow, and detailed routing routes the nets of
any violation it leaves again, up to three rounds, and stops if any is
left.

The general hold repair of every stage keeps off the reference port's
nets, whose window only the window step sets (section 7.6). The ECO
stage's hold margin is 9 ps, the 5 ps that sign-off must show and the 4 ps
by which the flow's extraction reads hold above sign-off's.

The reference port's window step ends with a finer step in the ECO stage
(flow/ref_port.tcl). A whole SLVT BUFx2 moves a port by about 14 ps of
setup and 7 ps of hold, more than the port's margin, but the SLVT buffers
already on each port's path (its input buffer and the hold buffers) differ
by 0.5 to 4 ps of hold from one size to the next: on ``ref_q[3]``,
resizing the input buffer from BUFx2 to BUFx5 moved it from +9.5/+3.4 to
+7.4/+5.2 ps of setup and hold in the flow. Each port's buffers are
resized among BUFx2, BUFx3, BUFx4, BUFx4f, BUFx5 and BUFx6f, and a simple
gate on its path (the AND of ``ref_valid``'s synchronous reset) among the
SLVT sizes of its function, one cell at a time, keeping the size that
raises the port's margin most, up to four rounds. The margin is the worse of hold less 0.2 ps less the 2.4 ps
target, setup less 6 ps less the 5.0 ps target, and the flow's own setup
less 1 ps, so that the stage's own check stays clear. The offsets follow
the tree. With ICGx2 bank gates sign-off read hold 2.3 to 2.9 ps below
the flow and setup 6.4 to 7.7 ps above it on the 17 ends of run
signoff-11's rebuild, and the step took 3 and +6 ps. With the ICGx3 bank
gates it read hold 0.2 ps below to 2.3 ps above the flow and setup 1.5 to
7.0 ps below it (trial ck1), and 0.2 to 1.8 ps above and 2.0 to 5.8 ps
below once the step took 0.2 and -6 ps (trial ck5). The resized buffers move
when legalized and their nets are routed anew, which moved two ports by
3.5 ps of setup on a trial, so the stage extracts the repaired routes and
sets the window once more on them before fill. On the routed database of
commit 5be87c9's flow (4 threads for the ECO stage), the first pass resized
25 buffers and the second 16, and sign-off's slack check then read the
reference port at +3.1 ps of hold at FF (``ref_q[1]``) and +8.7 ps of
setup at SS (``ref_i[2]``), every other end at +12.9 ps of hold and
+25.8 ps of setup.

12.4 Results so far
-------------------

Run signoff-11 judged the closed macro at 833 ps. Its workload power is
103.1 mW against release 2.0's 108.8 mW: SRAM Liberty power 33.7 mW
(36.1), flops 17.6 mW (20.1), tree 6.0 mW (6.7), gates 0.4 mW (0.3).
Global routing ended with no overflow and sign-off's drop on VDD is 1.20%.
Every end but the reference port's keeps +13.3 ps of hold at FF and
+33.5 ps of setup at SS. The reference port reads +4.2 ps of setup at SS
and -0.003 ps of hold at FF, short of its targets of +5.0 ps and +2.4 ps,
because its window in the flow is about 10 to 13 ps and one buffer moves
about 14 ps of setup for 7 ps of hold. The four-state check found the
range sum's ``old_word`` unknown after reset behind its new gate, whose
enable now also takes the core reset, which clears the word, and chain 0
ending on a CORDIC register, because its band of the die held no flop with
a synchronous reset. The scan stitching now lets such a band take the
nearest reset flop of the bands above as its last element. Both items
and the clock mean (240.6 ps at SS, 2.6 ps later than release 2.0's) are
open, and release 2.1 is not signed off. After the run, the general hold
repair of every stage was kept off the reference nets and the Vt
recovery's guard raised to the setup target. The closed macro rebuilt with
them passed sign-off's slack check with the reference port at +8.5 ps
setup and +1.1 ps hold, still under the hold target (run signoff-11,
section 5).

Run signoff-13 (``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit 3cb35da, with the finer window step and the root inset of
section 12.3) gave SIGNOFF PASS in all four configurations, with every own
check and the floorplan check passing. At 833 ps the recovered macro's
power is 102.69 mW (closed 103.48 mW), its setup +5.5 ps at SS (closed
+6.8 ps), and the reference port keeps +3.7 ps of hold at FF (recovered
+3.8 ps) and +6.8 ps of setup at SS; every other end keeps +12.5 ps of
hold. At 1.0 GHz the recovered macro takes 85.85 mW. The clock mean at SS
in the ECO stage's report is 242.3 ps, over release 2.0's 238.0 ps;
skew (24.8 ps), both spreads (81.2 ps) and the unshared part (212.9 ps)
are under release 2.0's.

Run signoff-14 (``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit 77ce70e, with the ICGx3 bank gates and the window step's offsets
for that tree of section 12.3) gave SIGNOFF PASS in all four
configurations, with every own check and the floorplan check passing, and
met every target of release 2.1. At 833 ps the recovered macro's power is
103.58 mW (closed 104.29 mW), its setup +9.7 ps at SS (closed +8.6 ps),
and the reference port keeps +7.4 ps of hold at FF (recovered +7.3 ps)
and +8.6 ps of setup at SS (recovered +9.7 ps); every other end keeps
+12.2 ps of hold or more. At 1.0 GHz the recovered macro takes
86.59 mW. The clock mean at SS in the ECO stage's report is 228.5 ps,
skew 20.1 ps, both spreads 77.7 ps and the unshared part 204.4 ps, all
under release 2.0's. Its closed database's DEF equals that of trial ck5
(run recover-02) byte for byte.
Run signoff-15 (``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit 9f247e0, with the ring node mended for the ring reset and the
window step's gate sizing of section 12.3) gave SIGNOFF PASS in all four
configurations, with every own check and the floorplan check passing. The
mend gave a new layout (run recover-03). At 833 ps the recovered macro's
power is 102.14 mW (closed 102.25 mW), its setup +5.4 ps at SS on both
databases (``ref_valid``), and the reference port keeps +6.0 ps of hold at
FF (recovered +5.9 ps); every other end keeps +12.9 ps of hold. At 1.0 GHz
the recovered macro takes 85.39 mW. The clock mean at SS in the ECO
stage's report is 248.4 ps and the unshared part 222.6 ps, over release
2.0's 238.0 and 214.6 ps; skew (26.8 ps) and both spreads (80.1 ps) are
under release 2.0's. Its closed database's DEF equals that of trial mend2
(run recover-03) byte for byte.

Run recover-04 changed the top of the tree for the clock mean: the root
buffer on the clock pin's row, the first branch at the median of the root
and its subtrees, the latest subtree's top buffer sized to BUFx16f and the
lane SRAM taps on a trunk buffer of their own. Its record run, signoff-16
(commit a2663d8), read a clock mean of 230.7 ps and an unshared part of
209.1 ps and passed sign-off of the closed macro, but the lane 4 SRAM led
by 38.5 ps at FF and the own drop check read 2.21% on VSS, so the change
was taken back. Run signoff-17 (``make signoff SIGNOFF_FLAGS=--record``
from a clean clone of commit bfbe732, the flow of run signoff-15) rebuilt
signoff-15's closed DEF byte for byte and gave SIGNOFF PASS in all four
configurations, with every own check and the floorplan check passing, and
the figures of run signoff-15. The clock mean and the unshared part stay
over release 2.0's and are listed as pending.
