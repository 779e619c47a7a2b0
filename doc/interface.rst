=========================
Carpolite-OTDR Interface
=========================

1 Ports
=======

The macro ``otdr`` has four interfaces on the core clock ``clk`` (reference
samples, backscatter samples, result stream and scan) and one on the ring
clock ``ring_clk`` (the register ring). Each sample and ring input is taken
into a flop at its port before any logic, ``res_ready`` steers only the
output register, the two skid entries and the registered enable terms of
the result stream, and each output comes straight from a flop. The
ports are listed below, in the order of the module header.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 10 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1.0 GHz (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - east
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - east
     - ring reset, active low
   * - ``scan_en``
     - in
     - 1
     - clk
     - west
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - clk
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk
     - east
     - scan chain outputs
   * - ``ref_valid``
     - in
     - 1
     - clk
     - north
     - reference sample strobe
   * - ``ref_i``, ``ref_q``
     - in
     - 8 each
     - clk
     - north
     - reference sample, signed
   * - ``bs_valid``
     - in
     - 1
     - clk
     - west
     - backscatter sample strobe
   * - ``bs_frame``
     - in
     - 1
     - clk
     - west
     - with ``bs_valid``, marks the first sample of a frame
   * - ``bs_i``, ``bs_q``
     - in
     - 12 each
     - clk
     - west
     - backscatter sample, signed
   * - ``res_valid``
     - out
     - 1
     - clk
     - east
     - result word valid
   * - ``res_ready``
     - in
     - 1
     - clk
     - east
     - result word accepted
   * - ``res_last``
     - out
     - 1
     - clk
     - east
     - last word of a set (range bin 511)
   * - ``res_data``
     - out
     - 32
     - clk
     - east
     - range-bin sum, unsigned
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - east
     - ring byte valid, from the previous node
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - east
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - east
     - ring byte valid, to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - east
     - ring byte

A transfer in cycle t is one that the rising clock edge at the end of cycle t
samples, and edge t names that edge. Cycle numbers below count these edges in
the clock of the port.

2 Samples and frames
====================

2.1 Sample ports
----------------

Reference samples arrive with ``ref_valid`` and backscatter samples with
``bs_valid``, each for one cycle. Within a frame, backscatter samples must
come exactly 4 cycles apart. The reference port has no spacing rule of its
own, because each reference sample waits in the pairing FIFO.

The pairing FIFO holds up to 4 reference samples. Every backscatter sample,
inside a frame or not, takes the oldest reference from it. In one cycle the
push comes before the pop, so a reference that arrives with a backscatter
sample pairs with it when the FIFO is empty. The two slip cases are listed
below, and each adds one to SLIPS.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Backscatter sample, FIFO empty, no reference in the cycle
     - the sample is paired with a zero reference
   * - Reference sample, FIFO holding 4, no backscatter sample in the cycle
     - the new reference is dropped

A backscatter sample and a reference in one cycle with the FIFO full is not a
slip, because the pop makes room. Strobes sampled while the core reset is
active are ignored and do not pair.

2.2 Frames
----------

A backscatter sample with ``bs_frame`` high is a marker and is the first
sample of a frame. ``bs_frame`` is ignored without ``bs_valid``. A marker in
cycle t is accepted when all of the following hold:

* CONTROL.ENABLE is set in the applied configuration (section 6.1),
* CFG_VALID is set, and
* no frame has been accepted since the core reset, or t - t_last is at least
  1,280, where t_last is the cycle of the last sample that entered an
  accepted frame, complete or aborted.

Otherwise the marker is dropped, FRAMES_DROPPED counts it, and all samples
up to the next marker is ignored. An accepted frame takes F' = max(F, 17)
blocks of 32 samples, with F the FRAME_BLOCKS value applied at its marker,
so it holds 32 F' samples from the marker on.

A frame is complete after its 32 F' samples. The range-sum pass of a complete
frame runs in the gap that follows it (section 3).

2.3 Frames cut short or too long
--------------------------------

A frame of another length reaches the macro when the transmit side frames at
a length other than F', for example after a ring reset has restored
FRAME_BLOCKS to its default. The outcomes below apply while a frame is open,
and each abort adds one to FRAMES_ABORTED.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Event in an open frame
     - Outcome
   * - Marker before 32 F' samples
     - the open frame is aborted, then the marker is judged by the rules of
       section 2.2 with t_last the last sample of the aborted frame, so it is
       dropped, and the next marker must follow that sample by 1,280 cycles
   * - ``bs_valid`` low 4 cycles after the previous sample
     - the frame is aborted in that cycle
   * - ``bs_valid`` high 1 to 3 cycles after the previous sample
     - the frame is aborted in that cycle and the sample is ignored, unless
       it is a marker, which is then judged as in the first row
   * - Samples after 32 F' samples
     - ignored until the next marker, which is judged by section 2.2

An aborted frame gives no range-sum pass and adds nothing to the result. A
slot that had started when the frame was aborted (block b starts with sample
32b) finishes its 1,024 accumulator writes, and ACC_WRITES counts them.
Their data are not defined, and they can set ACC_SAT.

3 Result sets and stream
========================

Range-bin magnitudes are summed over N frames, N = max(SET_FRAMES, 1) latched
at the marker of the set's first frame. The first added frame after a core
reset, and the first added frame after a finished set has been streamed out,
starts a set. Once the N-th frame's pass has written its last word, the set
is finished and SET_UNREAD is set.

A finished set is streamed as 512 words of 32 bits, range bin 0 first, with
``res_last`` on bin 511. A word is transferred at each edge at which
``res_valid`` and ``res_ready`` are both high. The first word of a finished
set is valid from cycle t + 1,289, with t the last sample of the set's last
frame, and while ``res_ready`` is high a word is transferred in every cycle
up to bin 511. While ``res_valid`` is high and ``res_ready`` low,
``res_valid``, ``res_data`` and ``res_last`` hold. SETS_DONE counts the set
in the cycle after bin 511 is transferred, and SET_UNREAD clears at the end
of that cycle.

The decision to add a frame is taken when its pass starts, 162 cycles after
the cycle t of the frame's last sample. If a finished set is still unread
then, the pass is dropped whole and PASSES_DROPPED counts it. Otherwise the
frame is added, and FRAMES_DONE counts it when the pass has finished. The
frame is added exactly when bin 511 of the unread set was transferred in
cycle t+160 or earlier. The range-sum pass of an added frame writes its last
word 1,287 cycles after t.

4 Register ring
===============

4.1 Packets
-----------

The register ring is a daisy chain of nodes on ``ring_clk``. A packet is
exactly 3 bytes on consecutive cycles with ``ring_in_valid`` high, as listed
below. A longer run of valid cycles carries packets back to back.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Byte
     - Contents
   * - 0
     - WRITE [7], DONE [6], HOP [5:0]
   * - 1
     - register address
   * - 2
     - data (write) or read value (read)

A cycle with ``ring_in_valid`` low ends any partial packet. A partial packet
is forwarded and not executed.

4.2 Forwarding
--------------

The node forwards each byte with a latency of 2 ring cycles. A byte
sampled at edge n appears on ``ring_out_valid`` and ``ring_out_data`` at edge
n+2, and ``ring_out_valid`` follows ``ring_in_valid``. The first byte of
every packet, complete or partial, is changed as listed below, and the other
bytes pass unchanged except the read value.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Byte 0
     - Action
   * - DONE = 0, HOP = 0
     - executed here, forwarded with DONE set
   * - DONE = 0, HOP > 0
     - forwarded with HOP - 1
   * - DONE = 1
     - forwarded unchanged

An executed write stores byte 2 into the register at byte 1 at the edge
after byte 2 is sampled. An executed read replaces byte 2 with the register
value in the cycle after byte 2 is sampled. The host counts nodes from 0 in
HOP and finds DONE set on a packet that has been executed.

5 Registers
===========

The registers of a node are listed below. The configuration registers live on
the ring clock and take their defaults in the ring's first cycle out of reset
(section 7.3). Status registers hold the ring-side copy of the last completed
snapshot and read 0 after a ring reset.

.. list-table::
   :header-rows: 1
   :widths: 12 18 28 10 32

   * - Address
     - Name
     - Bits
     - Default
     - Function
   * - 0x00
     - CONTROL
     - [0] ENABLE, [1] NEC_ENABLE, [2] NEC_ADAPT
     - 0x07
     - frames accepted, canceller on, canceller adapting
   * - 0x01
     - FRAME_BLOCKS
     - [7:0] F
     - 32
     - frame length, applied as max(F, 17) blocks
   * - 0x02
     - SET_FRAMES
     - [7:0] N
     - 1
     - frames a set, applied as max(N, 1)
   * - 0x03
     - INV_SHIFT
     - [2:0]
     - 4
     - accumulator shift before the inverse FFT
   * - 0x04
     - NEC_STEP
     - [2:0]
     - 3
     - canceller step 2\ :sup:`NEC_STEP`
   * - 0x08
     - SNAPSHOT
     - write starts, [0] BUSY reads
     -
     - status snapshot (section 6.2)
   * - 0x10 to 0x13
     - ACC_WRITES
     - 32 bits
     -
     - accumulator writes, one for each complex MAC
   * - 0x14 to 0x15
     - FRAMES_DONE
     - 16 bits
     -
     - frames whose range-sum pass ran
   * - 0x16 to 0x17
     - FRAMES_DROPPED
     - 16 bits
     -
     - markers refused (gap, disabled or configuration not valid)
   * - 0x18 to 0x19
     - FRAMES_ABORTED
     - 16 bits
     -
     - frames cut by a marker or a spacing error
   * - 0x1A to 0x1B
     - PASSES_DROPPED
     - 16 bits
     -
     - passes skipped because a set was unread
   * - 0x1C to 0x1D
     - SETS_DONE
     - 16 bits
     -
     - sets streamed out completely
   * - 0x1E to 0x1F
     - SLIPS
     - 16 bits
     -
     - pairing slips
   * - 0x20
     - FLAGS
     - [0] CFG_VALID, [1] FRAME_OPEN, [2] SET_UNREAD, [3] PASS_BUSY,
       [4] ACC_SAT
     -
     - state at the snapshot, and ACC_SAT for the snapshot's window
       (section 6.3). FRAME_OPEN: an accepted frame is open. SET_UNREAD: a
       finished set has not been streamed out. PASS_BUSY: the range-sum
       pass of an added frame runs, from its decision to its last range-sum
       write. A dropped pass does not set it.

Counters are little-endian, start at 0 after a core reset and saturate at
their largest value. Reads of 0x00 to 0x04 return the ring register as
written, which is not always the applied value, and bits outside a field read
0 and ignore writes. Reads of SNAPSHOT return 0 in bits 7:1. Unmapped
addresses read 0, and writes to read-only or unmapped addresses are ignored.

6 Configuration and status
==========================

6.1 Configuration
-----------------

A ring write to 0x00 to 0x04 flips an update toggle at the edge that stores
it, and the ring's first cycle out of reset flips it at the edge that loads
the defaults (section 7.3). The configuration registers change at no other
edge. The core synchronizes the toggle and, when it changes, copies all five
registers into a holding register. It makes no copy while it sees the ring in
reset (section 7.3). The holding register is applied as listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Value
     - Applied
   * - ENABLE, FRAME_BLOCKS
     - at each marker, for its acceptance and length
   * - NEC_ENABLE, NEC_ADAPT, NEC_STEP, INV_SHIFT
     - at each accepted marker, for the whole frame and its pass
   * - SET_FRAMES
     - at the marker of a set's first frame, for the whole set

A frame never uses a mix of old and new values. A write whose data byte is
sampled at least 2 ring cycles plus 8 core cycles before a marker is used by
that marker. A write closer to the marker may be used by it or by the next
one, and both outcomes are correct.

CFG_VALID is 0 after a core reset. The core then copies the configuration
in its first cycle out of reset, whatever the update toggle does in that
cycle, and sets CFG_VALID after 6 consecutive core cycles without a copy
that follow that first cycle. A copy in that time restarts the count. Once
set, CFG_VALID stays set until the next core reset, and later writes only
copy again. Markers while CFG_VALID is 0 are dropped and counted. Unless a
ring reset meets the core reset (section 7.4), the configuration written
before a core reset is therefore in use after it, and so is a write that the
ring stores during the reset.

The bounds below hold at the ports, with e the first core edge that samples
``rst_n`` high. With no write in flight, a marker sampled at edge e+8 or
later is judged with CFG_VALID set, and markers sampled at edges e+2 to e+7
are dropped. A write that the ring stores at ring edge r while CFG_VALID is
0 restarts the count, and a marker sampled at the tenth core edge after r or
later, and at edge e+8 or later, is then judged with CFG_VALID set. The
toggle flip at the release of a ring reset counts as a write stored at the
second ring edge after ``ring_rst_n`` is first sampled high.

Releases 1.0 to 1.2 miss the copy after a core reset in one case. If the
ring stores a write to 0x00 to 0x04 at a ring edge r with e-1 < r <= e (in
the core cycle that ends at edge e), the synchronized toggle changes on the
edge at which the reset releases, and no copy is made. All five registers
then keep their reset defaults in the core, while the ring and its
read-back hold the written values, and CFG_VALID is set at e+8 as usual, so
neither a read-back nor FLAGS shows it. The state lasts until the next
write to 0x00 to 0x04, a ring reset or another core reset. With those
releases the host must write the configuration again after each core
reset, with the packet sent after ``rst_n`` has gone high. One such write
copies all five registers.

6.2 Status snapshot
-------------------

A write to SNAPSHOT starts a snapshot, unless one is in progress, in which
case the write is ignored. The core loads all counters and flags, as they
stand in one core cycle, into a snapshot register. The ring then copies the
snapshot into the status registers, and BUSY reads 1 from the write until the
handshake has returned to idle. The core loads the snapshot within 4 core
cycles of the ring edge that stores the write, and BUSY reads 0 again within
8 ring cycles of that edge, unless a core reset holds the handshake (section
7.2). The host reads a consistent set by writing SNAPSHOT, polling BUSY until
it reads 0 and then reading the status bytes, which no later event changes
until the next snapshot.

Events that occur after the load cycle are not in the snapshot. A slip, a
refused marker or an abort enters its counter, and FRAME_OPEN follows an
accepted marker, a frame's last sample or an abort, within 3 cycles of the
event's cycle at the port. PASSES_DROPPED and the rise of PASS_BUSY come
within 3 cycles of the pass decision (t + 162, section 3). FRAMES_DONE, the
rise of SET_UNREAD and the fall of PASS_BUSY come within 3 cycles of the
pass's last range-sum write (t + 1,287).

6.3 Accumulator saturation
--------------------------

ACC_SAT reads 1 when at least one accumulator write in the snapshot's window
saturated the I or the Q part of its accumulator, that is, when the sum
acc + rnd(P, 6) of section 3.5 of the specification lay outside the 24-bit
range and the lane wrote the largest or smallest value instead. Every MAC
lane counts. A write whose sum is exactly the largest or smallest value does
not saturate. The first block of a frame writes rnd(P, 6) alone and cannot
saturate, and cycles in which a lane reads for a pass or is idle write
nothing. The range sums are not counted, because legal traffic cannot
saturate them.

The window of a snapshot holds the accumulator writes made after the
previous snapshot's load, or after the core reset for the first, up to its
own load. In core cycles, with w the cycle in which a lane's SRAM write
enable is high and L the load cycle of a snapshot, the write enters both
ACC_WRITES and ACC_SAT in cycle w + 2. The snapshot loaded in cycle L
therefore holds the writes of cycles L - 2 and earlier, and a saturating
write of cycle L - 1 or L is reported by the next snapshot. Each block of a
frame gives 128 consecutive write cycles of eight writes, the first in
cycle s + 162 after the cycle s of the block's first sample at the
backscatter port, so the frame's last writes fall in cycle t + 165 after
its last sample t, and only a snapshot loaded in cycle t + 167 or later
holds them. While ACC_WRITES
has not saturated, the window is exactly the writes that its ACC_WRITES
counts and the previous snapshot's did not. Once ACC_WRITES stands at its
largest value (after about 0.6 s of traffic), it no longer marks the
window, and ACC_SAT still reports the writes between the two loads. Each saturating write is reported by exactly one snapshot, once
one is taken and copied, and a window without a saturating write reads 0
even if an earlier window read 1.

ACC_SAT is loaded, copied and read like the other flags. It reads 0 after a
ring reset until the next snapshot is copied. A core reset empties the
window, so a snapshot loaded after a core reset reports only writes made
after it. A ring reset between a snapshot's load and the ring's copy cancels
the copy (section 7.3), and the writes of that snapshot's window are then
never reported, because the load has already emptied the window.

A core reset can also lose a window. If it clears the core's acknowledge
before the ring has taken it, the ring keeps its request, and the core
loads the snapshot again after the reset, from an empty window (section
7.2). The writes of the window loaded before the reset are then not
reported.

7 Resets
========

7.1 Minimum lengths
-------------------

Each reset input is synchronized in its own domain by two plain flops. If a
reset input is first sampled low at edge a, the domain's registers are reset
at edge a+2, apart from the configuration registers (section 7.3), and its
outputs read as reset from edge a+3. Transfers sampled
up to edge a are taken. If the input is first sampled high again at edge e,
transfers sampled from edge a+1 to edge e+1 are ignored, and the first
transfer accepted is the one sampled at edge e+2. On the ring, the byte
sampled at edge e+2 starts a packet. The minimum lengths are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum
     - Covers
   * - ``rst_n``
     - 64 ``clk`` cycles
     - the synchronizer, the clock-gate latches, every pipeline, and at least
       4 ring cycles so that a status handshake in flight settles
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the synchronizer, the clock-gate latches, and the core's release of
       a pending acknowledge

At 1.0 GHz and 100 MHz, 64 core cycles are 6.4 ring cycles. Both clocks
must run at all times, resets included.

7.2 Core reset alone
--------------------

While the core is in reset, no sample is accepted and ``res_valid`` is 0
(section 7.1). A result word taken at edge a+2 or before is the last of its
set that leaves, and the rest of the set is lost. The ring keeps working.
The core reset clears the state listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - State
     - After a core reset
   * - Pairing FIFO, canceller taps, delay line and pending update
     - empty or zero
   * - Frame state and gap history
     - no frame open, the last frame taken as long ago
   * - Counters and the ACC_SAT window
     - 0, empty
   * - Set state, pass and result stream
     - the next added frame starts a set, no pass, nothing to stream
   * - Holding register and CFG_VALID
     - defaults, CFG_VALID 0 until the copy of section 6.1 stands
   * - Lane and range-sum SRAMs
     - not cleared, and not read before they are written

The snapshot register has no reset, and it is not loaded while the core is
in reset. A status handshake in progress completes with the snapshot taken
before the reset if the ring took the core's acknowledge before the reset
cleared it. Otherwise the core loads the snapshot again once it leaves
reset, and the handshake completes with a snapshot taken after the reset.

7.3 Ring reset alone
--------------------

While the ring is in reset, ``ring_in_valid`` is ignored and
``ring_out_valid`` is 0 (section 7.1), and packets to nodes further down the
ring are lost. The ring reset clears the status registers and any snapshot
request. The configuration registers keep their values through the reset and
take their defaults in its first cycle out, at ring edge e+2, where the
update toggle flips.

The core copies nothing while it sees the ring in reset, neither on a toggle
change nor in its own first cycle out of a core reset. With a and e the ring
edges of section 7.1, it sees the ring in reset from the third, fourth or
fifth core edge after ring edge a+2 up to the same edge after ring edge
e+2, at which it copies the defaults, and makes no copy in between. The last
write before the reset is stored at ring edge a+1 at the latest and is
copied before then. Frames that start while the ring is in reset therefore
use the values written before it. The defaults are copied as a write stored
at ring edge e+2 would be (section 6.1), and frames after that use them. The
core, its counters and any set in progress are not affected, and CFG_VALID
stays 1.

7.4 Both resets
---------------

The two resets may be asserted and released in any order and may overlap,
each for at least its own minimum. The ring's first cycle out of reset loads
the defaults with a toggle flip, and the core copies them as it stops seeing
the ring in reset (section 7.3), so the last copy holds the defaults. CFG_VALID is
set as section 6.1 gives, with that flip counted as a write.

Until that flip the configuration in use depends on the copy in the core's
first cycle out of reset (section 6.1). If the core sees the ring in reset at
that copy's edge (section 7.3), it makes no copy and keeps its reset
defaults, which equal the ring's defaults. Otherwise the copy takes the ring
registers as they stand, which are the values written before the ring reset
until the ring loads the defaults, and frames use them until the flip's
copy. Near the boundary either outcome can occur, and neither is a mix. If
the core leaves reset first, CFG_VALID can be set before the ring leaves
reset, and the flip then copies the same defaults once more.

Both resets must be asserted from power-on. The configuration registers
then have no value until the ring first leaves reset, and the core sees the
ring in reset until after they have taken their defaults, so it never copies
their power-on values.

8 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Resource
     - Requests
     - Outcome
   * - Range-sum SRAM
     - readout of a finished set and the pass of a new frame
     - They never meet. The pass is dropped whole if it starts while the set
       is unread, and the readout starts only after the set's last pass has
       written its last word. A pass whose decision falls in the cycle that
       transfers bin 511, or in the cycle after it, is dropped (section 3).
   * - Holding register
     - a ring write and a marker
     - the frame uses the old or the new values, never a mix (section 6.1)
   * - Holding register
     - a ring write and the copy after a core reset
     - the write's toggle change copies again and restarts the count of 6
       core cycles without a copy, so a torn copy is not applied and the
       core ends with the written values. Releases 1.0 to 1.2 lose a write
       stored in the core cycle that ends at the reset's release (section
       6.1)
   * - Holding register
     - a ring reset and the copy after a core reset
     - no copy while the core sees the ring in reset, otherwise a copy of
       the written values or the defaults, never a mix. The flip at the
       ring's release copies the defaults (section 7.4)
   * - Snapshot register
     - a snapshot load and the ring's copy
     - the core does not load again until the ring has cleared its request
       and the core has cleared its acknowledge
   * - Snapshot register
     - a core reset and the ring's copy
     - the register keeps its value through the reset, so the copy is whole
   * - Counters
     - an event and a snapshot load in one cycle
     - the event is not in that snapshot
   * - ACC_SAT window
     - a saturating write and a snapshot load
     - a write of cycle L - 1 or L is in the next snapshot, as in ACC_WRITES
       (section 6.3)
   * - ACC_SAT window
     - a ring reset between a snapshot's load and its copy
     - the snapshot is not copied, and its window's saturating writes are
       not reported (section 6.3)
   * - ACC_SAT window
     - a core reset that clears the acknowledge before the ring takes it
     - the snapshot is loaded again after the reset, from an empty window,
       and the earlier window's saturating writes are not reported (section
       6.3)
   * - Frame state
     - a marker and an open frame
     - the open frame is aborted first, then the marker is judged
       (section 2.3)
   * - Pairing FIFO
     - a reference and a backscatter sample in one cycle
     - the push comes first (section 2.1)
   * - SNAPSHOT
     - a write while BUSY is 1
     - ignored
