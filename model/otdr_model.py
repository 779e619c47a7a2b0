# ----------------------------------------------------------------------------
# otdr_model.py
# Bit-exact reference model of the locator
# ----------------------------------------------------------------------------

import math
from decimal import Decimal, ROUND_HALF_UP

PARTITIONS = 16
BINS = 64
BLOCK = 32
RANGE_BINS = 512
MIN_FRAME_BLOCKS = 17
MIN_GAP = 1280
FIFO_DEPTH = 4
CORDIC_STAGES = 12


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def bitrev(value, bits):
    result = 0
    for i in range(bits):
        result = (result << 1) | ((value >> i) & 1)
    return result


def sign(value):
    return (value > 0) - (value < 0)


# ----------------------------------------------------------------------------
# FFT, radix-2^2, 64 points
# ----------------------------------------------------------------------------

def twiddle_table(inverse):
    table = []
    for e in range(64):
        angle = 2.0 * math.pi * e / 64.0
        cosine = int(round(16384.0 * math.cos(angle)))
        sine = int(round(16384.0 * math.sin(angle)))
        table.append((cosine, sine if inverse else -sine))
    return table


TWIDDLE = {False: twiddle_table(False), True: twiddle_table(True)}


# A list here collects (inverse, stage, output) of every butterfly output that
# clamps, stage numbered as in the pipeline (1, 2, 4, 5, 7, 8), output one of
# sum_re, sum_im, diff_re, diff_im.
CLAMP_TRACE = None


def butterfly(u, v, inverse=0, stage=0):
    sums = (rnd(u[0] + v[0], 1), rnd(u[1] + v[1], 1), rnd(u[0] - v[0], 1), rnd(u[1] - v[1], 1))
    if CLAMP_TRACE is not None:
        for name, value in zip(("sum_re", "sum_im", "diff_re", "diff_im"), sums):
            if value != sat(value, 16):
                CLAMP_TRACE.append((inverse, stage, name))
    top = (sat(sums[0], 16), sat(sums[1], 16))
    bottom = (sat(sums[2], 16), sat(sums[3], 16))
    return top, bottom


def rotate(z, e64, table):
    if e64 == 0:
        return z
    cosine, sine = table[e64]
    real = z[0] * cosine - z[1] * sine
    imag = z[0] * sine + z[1] * cosine
    return (sat(rnd(real, 14), 16), sat(rnd(imag, 14), 16))


def fft64(samples, inverse, table=None):
    """Return the 64 outputs in output-position order (bin bitrev6(p) at p)."""
    if table is None:
        table = TWIDDLE[bool(inverse)]
    a = [(int(i), int(q)) for i, q in samples]
    assert len(a) == 64
    for pair in range(3):
        size = 64 >> (2 * pair)
        half = size // 2
        quarter = size // 4
        for g in range(0, 64, size):

            # first butterfly, span half
            for j in range(half):
                a[g + j], a[g + j + half] = butterfly(a[g + j], a[g + j + half], inverse, 3 * pair + 1)

            # second butterfly, span quarter, trivial -j or +j on the last quarter
            for h in (0, half):
                for j in range(quarter):
                    u = a[g + h + j]
                    v = a[g + h + j + quarter]
                    if h == half:
                        v = (-v[1], v[0]) if inverse else (v[1], -v[0])
                    a[g + h + j], a[g + h + j + quarter] = butterfly(u, v, inverse, 3 * pair + 2)

            # twiddle between pairs
            if pair < 2:
                for q in range(4):
                    multiplier = (0, 2, 1, 3)[q]
                    for n3 in range(quarter):
                        index = g + q * quarter + n3
                        a[index] = rotate(a[index], n3 * multiplier * 4 ** pair, table)
    return a


def fft64_bins(samples, inverse, table=None):
    """Return the 64 outputs in natural bin order."""
    out = fft64(samples, inverse, table)
    bins = [None] * 64
    for p in range(64):
        bins[bitrev(p, 6)] = out[p]
    return bins


# ----------------------------------------------------------------------------
# CORDIC magnitude, gain left in
# ----------------------------------------------------------------------------

def cordic_mag(real, imag):
    x, y = int(real), int(imag)
    if x < 0:
        x, y = -x, -y
    for i in range(CORDIC_STAGES):
        if y >= 0:
            x, y = x + rnd(y, i), y - rnd(x, i)
        else:
            x, y = x - rnd(y, i), y + rnd(x, i)
        assert -(1 << 18) <= x < (1 << 18) and -(1 << 18) <= y < (1 << 18)
    assert 0 <= x < (1 << 18)
    return x


# ----------------------------------------------------------------------------
# Near-end canceller, delayed sign-sign LMS
# ----------------------------------------------------------------------------

class Canceller:
    TAPS = 8

    def __init__(self):
        self.weights = [(0, 0)] * self.TAPS
        self.delay = [(0, 0)] * self.TAPS
        self.pending = []

    def step(self, first, ref, rx, enable, adapt, step):
        # apply U(n-2) before sample n
        if len(self.pending) == 2:
            update = self.pending.pop(0)
            self.weights = [(sat(w[0] + u[0], 16), sat(w[1] + u[1], 16))
                            for w, u in zip(self.weights, update)]

        if first:
            self.delay = [(0, 0)] * self.TAPS
        self.delay = [tuple(ref)] + self.delay[:-1]

        sum_i = 0
        sum_q = 0
        for w, x in zip(self.weights, self.delay):
            sum_i += w[0] * x[0] - w[1] * x[1]
            sum_q += w[0] * x[1] + w[1] * x[0]
        if enable:
            out = (sat(rx[0] - rnd(sum_i, 10), 12), sat(rx[1] - rnd(sum_q, 10), 12))
        else:
            out = (rx[0], rx[1])

        update = [(0, 0)] * self.TAPS
        if enable and adapt:
            error_i, error_q = sign(out[0]), sign(out[1])
            update = []
            for x in self.delay:
                ref_i, ref_q = sign(x[0]), sign(x[1])
                update.append(((error_i * ref_i + error_q * ref_q) << step,
                               (error_q * ref_i - error_i * ref_q) << step))
        self.pending.append(update)
        return out


# ----------------------------------------------------------------------------
# Correlation of one frame
# ----------------------------------------------------------------------------

def complex_product_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def frame_blocks(received, reference, blocks):
    """Forward transforms of every slot: X8_b and R16_b in natural bin order."""
    zero = [(0, 0)] * BLOCK
    x8 = []
    r16 = []
    for b in range(blocks):
        previous_ref = reference[BLOCK * (b - 1):BLOCK * b] if b > 0 else zero
        previous_rx = received[BLOCK * (b - 1):BLOCK * b] if b > 0 else zero
        current_rx = received[BLOCK * b:BLOCK * (b + 1)]

        ref_input = [(x[0] << 7, x[1] << 7) for x in previous_ref] + [(0, 0)] * BLOCK
        bins = fft64_bins(ref_input, False)
        x8.append([(sat(rnd(v[0], 5), 8), sat(rnd(v[1], 5), 8)) for v in bins])

        rx_input = [(e[0] << 3, e[1] << 3) for e in previous_rx + current_rx]
        r16.append(fft64_bins(rx_input, False))
    return x8, r16


ACC_HIGH = (1 << 23) - 1
ACC_LOW = -(1 << 23)
TERM_LIMIT = 1 << 17           # largest |rnd(P, 6)| of a 16-bit bin and an 8-bit reference
WRITE_OFFSET = 162             # block b sample 0 at the port to the first lane write of slot b
LANES = 8


def write_cycle(b, k, partition):
    """Index of the lane write of partition p, bin k, slot b among the frame's write cycles."""
    return 128 * b + 2 * bitrev(k, 6) + (partition & 1)


def accumulate(x8, r16, blocks, saturations=None):
    """A_p[k] from its definition, saturating at 24 bits. Writes that clamp go
    to saturations as (write cycle, partition, bin, kind)."""
    acc = [[(0, 0)] * BINS for _ in range(PARTITIONS)]
    for p in range(PARTITIONS):
        for b in range(blocks):
            for k in range(BINS):
                ref = x8[b - p][k] if b >= p else (0, 0)
                product = complex_product_conj(r16[b][k], ref)
                term = (rnd(product[0], 6), rnd(product[1], 6))
                if b == 0:
                    acc[p][k] = term
                    continue
                old = acc[p][k]
                sums = (old[0] + term[0], old[1] + term[1])
                acc[p][k] = (sat(sums[0], 24), sat(sums[1], 24))
                if saturations is None:
                    continue
                for part, value in zip("iq", sums):
                    if value > ACC_HIGH:
                        saturations.append((write_cycle(b, k, p), p, k, part + " high"))
                    elif value < ACC_LOW:
                        saturations.append((write_cycle(b, k, p), p, k, part + " low"))
    if saturations is not None:
        saturations.sort()
    return acc


def frame_magnitudes(received, reference, blocks, inv_shift, saturations=None):
    """Range-bin magnitudes (512) of one completed frame, plus its accumulators."""
    x8, r16 = frame_blocks(received, reference, blocks)
    acc = accumulate(x8, r16, blocks, saturations)
    return range_magnitudes(acc, inv_shift), acc


def range_magnitudes(acc, inv_shift):
    magnitudes = [0] * RANGE_BINS
    for p in range(PARTITIONS):
        inverse_input = [(sat(rnd(a[0], inv_shift), 16), sat(rnd(a[1], inv_shift), 16))
                         for a in acc[p]]
        out = fft64(inverse_input, True)
        for t in range(BLOCK):
            m = bitrev(t, 5)
            magnitudes[BLOCK * p + m] = cordic_mag(*out[2 * t])
    return magnitudes


# ----------------------------------------------------------------------------
# Port-level behaviour
# ----------------------------------------------------------------------------

DEFAULT_CONFIG = {0x00: 0x07, 0x01: 32, 0x02: 1, 0x03: 4, 0x04: 3}

# Windows in port cycles that the generator keeps its decisions clear of.
# The RTL fixes the exact latencies; the model only needs bounds on them.
PASS_START = (0, 300)          # after the frame's last sample
PASS_LENGTH = (1024, 1300)     # pass start to the set's last range-sum write
STREAM_SLACK = 40              # first word and skid latency
RESET_TAIL = 2                 # cycles after the last low sample of rst_n still ignored
CFG_VALID_DELAY = 8            # first marker judged with CFG_VALID, from rst_n's first high sample
RESET_GUARD = 300              # no marker this close after a core reset ends, but those dropped

# Ring-side lengths in ring cycles. Timing turns them into port cycles at the
# case's core period, as CONFIG_DELAY to RESET_SNAPSHOT_LENGTH below.
CONFIG_RING = 10               # ring event to the holding register
CONFIG_GUARD_RING = 20         # no marker this close after a ring event
PROBE_LOAD_RING = 8            # flags probe to its snapshot load
PROBE_GUARD_RING = 32          # no other ring event this close before a flags probe
PROBE_RING = 48                # nor after it, as a probe keeps the ring for about 38 cycles
RESET_SNAPSHOT_RING = 200      # a snapshot across a core reset keeps it for about 140


# ----------------------------------------------------------------------------
# Testbench clocks
# ----------------------------------------------------------------------------

# The ring clock runs 12 ps slower than 10 ns, so that its edges drift through
# every phase of the core clock at any core period. Core edges fall on even ps
# and ring edges on odd ps, so that no two ever meet.
RING_PERIOD_PS = 10012
RING_PHASE_PS = 3701
STIM_START_NS = 3000           # line 0 of a case, after power-on and configuration


class Timing:
    """Clock edges of a case run in integer ps, as the testbench drives them.
    The core period is the stated one rounded up to even ps, with a high phase
    of even ps. Line t of a case is driven at the falling edge that ends core
    cycle start + t and sampled at the next rising edge."""

    def __init__(self, period_ns):
        stated = Decimal(str(period_ns)) * 1000
        self.period_ps = int(stated.to_integral_value(ROUND_HALF_UP))
        if not 800 <= self.period_ps <= 1000:
            raise ValueError("core period %s ns outside 0.80 to 1.00 ns" % period_ns)
        self.core_ps = self.period_ps + self.period_ps % 2
        self.high_ps = self.core_ps // 2 - (self.core_ps // 2) % 2
        self.low_ps = self.core_ps - self.high_ps
        assert self.high_ps % 2 == 0 and self.low_ps % 2 == 0, "core edge on odd ps"
        assert RING_PHASE_PS % 2 == 1 and RING_PERIOD_PS % 4 == 0, "ring edge on even ps"
        self.start = -(-STIM_START_NS * 1000 // self.core_ps)

        self.config_delay = self.cycles(CONFIG_RING)
        self.config_guard = self.cycles(CONFIG_GUARD_RING)
        self.probe_load_bound = self.cycles(PROBE_LOAD_RING)
        self.probe_guard = self.cycles(PROBE_GUARD_RING)
        self.probe_length = self.cycles(PROBE_RING)
        self.reset_snapshot_length = self.cycles(RESET_SNAPSHOT_RING)

    def cycles(self, ring_cycles):
        """Port cycles that cover ring_cycles ring cycles."""
        return -(-ring_cycles * RING_PERIOD_PS // self.core_ps)

    def drive_ps(self, line):
        return (self.start + line) * self.core_ps

    def sample_ps(self, line):
        return self.low_ps + (self.start + line) * self.core_ps

    def ring_edge_ps(self, edge):
        return RING_PHASE_PS + edge * RING_PERIOD_PS

    def ring_edge_after(self, time):
        edge = max(0, (time - RING_PHASE_PS) // RING_PERIOD_PS + 1)
        assert self.ring_edge_ps(edge) > time and (edge == 0 or self.ring_edge_ps(edge - 1) < time)
        return edge

    def line_after(self, time):
        """First line sampled by a core edge after time."""
        line = (time - self.low_ps) // self.core_ps + 1 - self.start
        assert self.sample_ps(line) > time >= self.sample_ps(line) - self.core_ps
        return line

    def load_of_edge(self, edge):
        """Line whose edge loads the core from a ring register written at ring
        edge edge: two synchronizer flops, then the gated clock's first edge."""
        return self.line_after(self.ring_edge_ps(edge)) + 2

    def write_load(self, line):
        """Load of a ring write sent at line: the head is sampled at the first
        ring edge after it, and the data byte is written three edges later."""
        return self.load_of_edge(self.ring_edge_after(self.drive_ps(line)) + 3)

    def edge_of_load(self, load):
        """Head edge of the writes that load at load, or None."""
        edge = self.ring_edge_after(self.sample_ps(load) - 3 * self.core_ps) - 4
        for head in range(max(0, edge - 1), edge + 3):
            if self.load_of_edge(head + 3) == load:
                return head
        return None

    def is_load(self, load):
        return self.edge_of_load(load) is not None

    def probe_for_load(self, load):
        """Latest line whose snapshot write loads at load."""
        head = self.edge_of_load(load)
        assert head is not None, "no snapshot loads at %d" % load
        line = (self.ring_edge_ps(head) - 1) // self.core_ps - self.start
        assert self.write_load(line) == load and self.write_load(line + 1) != load
        return line

    def first_load(self, earliest):
        load = earliest
        while not self.is_load(load):
            load += 1
        return load

    def ring_reset(self, line, length):
        """Edges of a ring reset driven at line for length ring cycles."""
        return RingReset(self, line, length)


class RingReset:
    """A ring reset as the core sees it. low is the first ring edge that
    samples ring_rst_n low and high the first that samples it high. The core
    makes no copy at the core edges (lines) from held_first to held_last, and
    possibly none one edge either side, as synchronizers may resolve a cycle
    late. The release counts as a ring event at line release, the first core
    edge after ring edge high - 1, three ring cycles before the flip that loads
    the defaults, which the core copies in line flip_load."""

    def __init__(self, timing, line, length):
        self.line = line
        self.length = length
        self.low = timing.ring_edge_after(timing.drive_ps(line))
        self.high = self.low + length
        self.held_first = timing.line_after(timing.ring_edge_ps(self.low + 1)) + 6
        self.held_last = timing.line_after(timing.ring_edge_ps(self.high + 1)) + 4
        self.release = timing.line_after(timing.ring_edge_ps(self.high - 1))
        self.flip_load = timing.load_of_edge(self.high + 2)


TIMING = None
CONFIG_DELAY = CONFIG_GUARD = PROBE_LOAD = PROBE_GUARD = PROBE_LENGTH = RESET_SNAPSHOT_LENGTH = None


def set_period(period_ns):
    """Core period of the cases that follow, with the figures derived from it."""
    global TIMING, CONFIG_DELAY, CONFIG_GUARD, PROBE_LOAD, PROBE_GUARD, PROBE_LENGTH, RESET_SNAPSHOT_LENGTH
    TIMING = Timing(period_ns)
    CONFIG_DELAY = TIMING.config_delay
    CONFIG_GUARD = TIMING.config_guard
    PROBE_LOAD = TIMING.probe_load_bound
    PROBE_GUARD = TIMING.probe_guard
    PROBE_LENGTH = TIMING.probe_length
    RESET_SNAPSHOT_LENGTH = TIMING.reset_snapshot_length
    return TIMING


set_period(1.0)

FLAG_CFG_VALID = 0
FLAG_FRAME_OPEN = 1
FLAG_SET_UNREAD = 2
FLAG_PASS_BUSY = 3
FLAG_DEFAULT = {FLAG_CFG_VALID: 1, FLAG_FRAME_OPEN: 0, FLAG_SET_UNREAD: 0, FLAG_PASS_BUSY: 0}


class AmbiguousStimulus(Exception):
    pass


class Config:
    def __init__(self, values):
        self.values = dict(values)

    def write(self, address, data):
        if address in self.values:
            self.values[address] = data & 0xFF

    @property
    def enable(self):
        return self.values[0x00] & 1

    @property
    def nec_enable(self):
        return (self.values[0x00] >> 1) & 1

    @property
    def nec_adapt(self):
        return (self.values[0x00] >> 2) & 1

    @property
    def frame_blocks(self):
        return max(self.values[0x01], MIN_FRAME_BLOCKS)

    @property
    def set_frames(self):
        return max(self.values[0x02], 1)

    @property
    def inv_shift(self):
        return self.values[0x03] & 7

    @property
    def nec_step(self):
        return self.values[0x04] & 7


class Frame:
    def __init__(self, start, config):
        self.start = start
        self.config = Config(config.values)
        self.blocks = config.frame_blocks
        self.received = []
        self.reference = []
        self.last = start
        self.state = "open"


class Otdr:
    """Port-level model driven by stimulus lines and events of one case."""

    def __init__(self, config_writes=(), boundary_delay=None):
        self.ring = Config(DEFAULT_CONFIG)
        for address, data in config_writes:
            self.ring.write(address, data)
        self.boundary_delay = boundary_delay
        self.holding_changes = []
        self.holding_alternatives = []
        self.ready_low = []
        self.words = []
        self.frames = []
        self.flag_windows = {bit: [] for bit in FLAG_DEFAULT}
        self.reset_drops = set()
        self.probes = []
        self.cfg_valid_from = -1
        self.frame = None
        self.epoch = 0
        self.saturations = []
        self.core_reset()

    # state cleared by a core reset
    def core_reset(self, cycle=None):
        if cycle is not None and self.frame is not None:
            self.flag_window(FLAG_FRAME_OPEN, self.frame.start, cycle + 4, self.frame.start + 8, cycle - 8)

            # Writes of the cut frame are seen only by snapshots before the reset,
            # which keep PROBE_GUARD clear of it, so its last slot needs no bound.
            self.cut_frame(self.frame, bound=False)
        if cycle is not None:
            self.epoch += 1
        self.fifo = []
        self.canceller = Canceller()
        self.frame = None
        self.last_sample = None
        self.counters = dict(acc_writes=0, frames_done=0, frames_dropped=0, frames_aborted=0,
                             passes_dropped=0, sets_done=0, slips=0)
        self.set_sum = None
        self.set_frames = 0
        self.set_target = 0
        self.unread = None
        self.busy_until = -1

    def flag_window(self, bit, possible_lo, possible_hi, certain_lo=None, certain_hi=None):
        """The flag may leave its default in the first window and surely does in the second."""
        certain = None
        if certain_lo is not None and certain_lo <= certain_hi:
            certain = (certain_lo, certain_hi)
        self.flag_windows[bit].append(((possible_lo, possible_hi), certain))

    def flags_at(self, cycle, mask):
        """FLAGS under mask for a snapshot loaded in cycle..cycle+PROBE_LOAD."""
        low, high = cycle, cycle + PROBE_LOAD
        value = 0
        for bit, default in FLAG_DEFAULT.items():
            if not (mask >> bit) & 1:
                continue
            flag = default
            for possible, certain in self.flag_windows[bit]:
                if certain and certain[0] <= low and high <= certain[1]:
                    flag = 1 - default
                    break
                if possible[0] <= high and low <= possible[1]:
                    raise AmbiguousStimulus("flag %d not fixed for a probe at %d" % (bit, cycle))
            value |= flag << bit
        return value

    def holding(self, cycle):
        config = self.base_holding
        for effective, values in sorted(self.holding_changes, key=lambda change: change[0]):
            if effective <= cycle:
                config = values
        return config

    # ------------------------------------------------------------------
    # Events
    # ------------------------------------------------------------------

    def ring_event(self, cycle, kind, address, data, markers, boundary):
        # A ring reset changes nothing in the core until its release flip,
        # so markers inside it use the values from before it.
        if kind == 1:
            self.ring.write(address, data)
            start = cycle
        else:
            self.ring = Config(DEFAULT_CONFIG)
            start = TIMING.ring_reset(cycle, data).release
        near = [m for m in markers if start <= m < start + CONFIG_GUARD and m not in self.reset_drops]
        delay = CONFIG_DELAY
        if near:
            if not boundary:
                raise AmbiguousStimulus("marker %d within %d cycles of ring event %d"
                                        % (near[0], CONFIG_GUARD, start))
            delay = self.boundary_delay
        self.holding_changes.append((start + delay, Config(self.ring.values)))

    def release_copy(self, release, ring_resets):
        """Configuration copied in the first cycle out of a core reset whose
        first high sample is at release. Where the core sees the ring in reset
        at that copy's edge it keeps its defaults, otherwise it takes the ring
        registers, which hold the values from before a ring reset until its
        flip. Near the edges of that window either can occur."""
        copy = release + 2
        for reset in ring_resets:
            if reset.held_first <= copy <= reset.held_last:
                self.holding_changes.append((release, Config(DEFAULT_CONFIG)))
            elif reset.held_first - 1 <= copy and release < reset.release + CONFIG_GUARD:
                self.holding_alternatives.append((release, reset.release + CONFIG_GUARD,
                                                  Config(DEFAULT_CONFIG)))

    def stream_done(self, start):
        """Cycle by which 512 words have left when the stream can start at start."""
        needed = RANGE_BINS
        cycle = start
        for low_start, low_end in sorted(self.ready_low):
            if low_end <= cycle:
                continue
            if low_start > cycle:
                run = low_start - cycle
                if run >= needed:
                    return cycle + needed
                needed -= run
            cycle = max(cycle, low_end)
        return cycle + needed

    # ------------------------------------------------------------------
    # Frame pass, range sum and sets
    # ------------------------------------------------------------------

    def finish_frame(self, frame):
        x8, r16 = frame_blocks(frame.received, frame.reference, frame.blocks)
        found = []
        acc = accumulate(x8, r16, frame.blocks, found)
        self.record_writes(frame, found, frame.blocks)

        start_early = frame.last + PASS_START[0]
        start_late = frame.last + PASS_START[1]
        if self.unread is not None:
            done_early, done_late = self.unread
            if done_late < start_early:
                self.unread = None
            elif done_early <= start_late:
                raise AmbiguousStimulus("pass of frame at %d meets the set readout" % frame.start)
        if self.unread is not None:
            self.counters["passes_dropped"] += 1
            self.flag_window(FLAG_PASS_BUSY, start_early, start_late + 8)
            frame.state = "pass dropped"
            return

        magnitudes = range_magnitudes(acc, frame.config.inv_shift)
        frame.magnitudes = magnitudes
        frame.acc = acc
        if self.set_frames == 0:
            self.set_target = frame.config.set_frames
            self.set_sum = list(magnitudes)
        else:
            self.set_sum = [usat(old + mag, 32) for old, mag in zip(self.set_sum, magnitudes)]
        self.set_frames += 1
        self.counters["frames_done"] += 1
        frame.state = "added"
        end_early = start_early + PASS_LENGTH[0]
        end_late = start_late + PASS_LENGTH[1]
        self.busy_until = end_late
        self.flag_window(FLAG_PASS_BUSY, start_early, end_late, start_late, end_early)
        if self.set_frames == self.set_target:
            self.words.extend(self.set_sum)
            self.unread = (self.stream_done(end_early), self.stream_done(end_late) + STREAM_SLACK)
            self.flag_window(FLAG_SET_UNREAD, end_early, self.unread[1], end_late, self.unread[0] - 1)
            self.busy_until = self.unread[1]
            self.counters["sets_done"] += 1
            self.set_frames = 0

    # ------------------------------------------------------------------
    # Accumulator writes and ACC_SAT
    # ------------------------------------------------------------------

    def record_writes(self, frame, found, started):
        """Saturating write cycles of a frame as (epoch, first ACC_WRITES ordinal,
        port cycle, partition, bin, kind, write cycles before it in the frame,
        write cycles after it)."""
        total = 128 * started
        for n, p, k, kind in found:
            cycle = frame.start + WRITE_OFFSET + n
            self.saturations.append((frame.epoch, frame.write_base + LANES * n, cycle, p, k, kind,
                                     n, total - 1 - n))
        self.saturations.sort()

    def cut_frame(self, frame, bound=True):
        """An aborted frame: its complete blocks are known, and a started slot
        runs on with samples that never arrived."""
        complete = len(frame.received) // BLOCK
        started = (len(frame.received) + BLOCK - 1) // BLOCK
        found = []
        if complete > 0:
            x8, r16 = frame_blocks(frame.received, frame.reference, complete)
            acc = accumulate(x8, r16, complete, found)
            if bound and started > complete:
                for p in range(min(complete, PARTITIONS - 1) + 1):
                    for a in acc[p]:
                        if max(a) + TERM_LIMIT > ACC_HIGH or min(a) - TERM_LIMIT < ACC_LOW:
                            raise AmbiguousStimulus("slot %d of the frame aborted at %d may saturate"
                                                    % (complete, frame.last))
        self.record_writes(frame, found, started)

    def sat_lines(self):
        """One entry for each write cycle with a saturating write, with the
        mask of the lanes that saturate in it."""
        lines = {}
        for epoch, ordinal, cycle, p, k, kind, before, after in self.saturations:
            lanes = lines.get((epoch, ordinal), (0, 0, 0, 0))[3]
            lines[(epoch, ordinal)] = (cycle, before, after, lanes | 1 << (p >> 1))
        return sorted((epoch, ordinal) + value for (epoch, ordinal), value in lines.items())

    # ------------------------------------------------------------------
    # Sample path
    # ------------------------------------------------------------------

    def abort(self, cycle):
        frame = self.frame
        self.flag_window(FLAG_FRAME_OPEN, frame.start, cycle + 8, frame.start + 8, frame.last - 8)
        frame.state = "aborted"
        self.counters["frames_aborted"] += 1
        self.cut_frame(frame)
        started = (len(frame.received) + BLOCK - 1) // BLOCK
        self.counters["acc_writes"] += 1024 * started
        self.frame = None

    def take_sample(self, frame, first, ref, rx, cycle):
        config = frame.config
        out = self.canceller.step(first, ref, rx, config.nec_enable, config.nec_adapt,
                                  config.nec_step)
        frame.received.append(out)
        frame.reference.append(ref)
        frame.last = cycle
        self.last_sample = cycle
        if len(frame.received) == BLOCK * frame.blocks:
            self.flag_window(FLAG_FRAME_OPEN, frame.start, cycle + 8, frame.start + 8, cycle - 8)
            frame.state = "complete"
            self.counters["acc_writes"] += 1024 * frame.blocks
            self.frame = None
            self.finish_frame(frame)

    def marker(self, cycle, ref, rx):
        config = self.holding(cycle)
        gap_ok = self.last_sample is None or cycle - self.last_sample >= MIN_GAP
        if gap_ok and cycle >= self.cfg_valid_from:
            for low, high, other in self.holding_alternatives:
                if low <= cycle < high and other.values != config.values:
                    raise AmbiguousStimulus("marker %d may use the configuration copied at the core reset's "
                                            "release or the defaults" % cycle)
        if not config.enable or not gap_ok or cycle < self.cfg_valid_from:
            self.counters["frames_dropped"] += 1
            self.frames.append(("dropped", cycle))
            return
        frame = Frame(cycle, config)
        frame.write_base = self.counters["acc_writes"]
        frame.epoch = self.epoch
        self.frames.append(frame)
        self.frame = frame
        self.take_sample(frame, 1, ref, rx, cycle)

    def cycle(self, cycle, line):
        ref_valid, ref_i, ref_q, bs_valid, bs_frame, bs_i, bs_q = line

        # pairing, push before pop
        if ref_valid:
            if len(self.fifo) < FIFO_DEPTH or bs_valid:
                self.fifo.append((ref_i, ref_q))
            else:
                self.counters["slips"] += 1
        ref = (0, 0)
        if bs_valid:
            if self.fifo:
                ref = self.fifo.pop(0)
            else:
                self.counters["slips"] += 1
        rx = (bs_i, bs_q)

        # spacing of an open frame
        if self.frame is not None:
            since = cycle - self.frame.last
            if (bs_valid and since < 4) or (not bs_valid and since == 4):
                self.abort(cycle)
                if bs_valid and not bs_frame:
                    return

        if not bs_valid:
            return
        if bs_frame:
            if self.frame is not None:
                self.abort(cycle)
            self.marker(cycle, ref, rx)
        elif self.frame is not None:
            self.take_sample(self.frame, 0, ref, rx, cycle)

    # ------------------------------------------------------------------
    # Whole case
    # ------------------------------------------------------------------

    def run(self, lines, events, drain, boundary=False):
        markers = [t for t, line in enumerate(lines) if line[3] and line[4]]
        self.ready_low = [(c, c + b) for c, kind, a, b in events if kind == 4]
        self.base_holding = Config(self.ring.values)
        resets = {}
        snapshot_resets = []
        ring_events = {}
        probes = []
        writes = []
        ring_resets = []
        for c, kind, a, b in events:
            if kind == 2:
                resets[c] = b
                if a & 1:
                    snapshot_resets.append(c)
            elif kind in (1, 3):
                ring_events.setdefault(c, []).append((kind, a, b))
                if kind == 1:
                    writes.append(c)
                else:
                    ring_resets.append(TIMING.ring_reset(c, b))
            elif kind == 5:
                probes.append((c, a, b))

        # A write that meets a ring reset may be lost, and the ring carries the
        # testbench's read after the release. A probe's packets would be lost
        # inside the reset or meet that read.
        for reset in ring_resets:
            for w in writes:
                if reset.line - CONFIG_GUARD <= w < reset.release + TIMING.cycles(2):
                    raise AmbiguousStimulus("ring write at %d meets the ring reset at %d" % (w, reset.line))
            for c, _, _ in probes:
                if reset.line <= c < reset.release + TIMING.cycles(16):
                    raise AmbiguousStimulus("probe at %d meets the ring reset at %d" % (c, reset.line))

        # Strobes from the reset's first cycle to two cycles after it are never
        # taken. Markers from 2 to 7 cycles after it meet CFG_VALID = 0 and drop,
        # whatever the configuration. A marker 8 cycles after it meets CFG_VALID
        # = 1, as ring_event refuses one that a write or a ring release reaches.
        self.reset_drops = set()
        for c, length in resets.items():
            release = c + length
            for m in markers:
                if release + RESET_TAIL <= m < release + CFG_VALID_DELAY:
                    self.reset_drops.add(m)
                elif m == release + CFG_VALID_DELAY:
                    continue
                elif c - 4 <= m < release + RESET_TAIL + RESET_GUARD:
                    raise AmbiguousStimulus("marker %d near the core reset at %d" % (m, c))
            self.release_copy(release, ring_resets)

        ring_cycles = sorted(set(c for c, kind, _, _ in events if kind in (1, 3, 5)))
        for c, _, _ in probes:
            if [r for r in ring_cycles if r != c and c - PROBE_GUARD < r < c + PROBE_LENGTH]:
                raise AmbiguousStimulus("ring event within %d cycles before or %d after the probe at %d"
                                        % (PROBE_GUARD, PROBE_LENGTH, c))
            if [r for r in resets if r - PROBE_GUARD < c < r + resets[r] + RESET_GUARD]:
                raise AmbiguousStimulus("probe at %d near a core reset" % c)
            if [r for r in snapshot_resets if r <= c < r + resets[r] + RESET_SNAPSHOT_LENGTH]:
                raise AmbiguousStimulus("probe at %d meets the snapshot across a core reset" % c)
            if c + PROBE_LENGTH >= len(lines) + drain:
                raise AmbiguousStimulus("probe at %d too close to the end of the drain" % c)

        ignore_until = -1
        for t, line in enumerate(lines):
            for kind, address, data in ring_events.get(t, ()):
                self.ring_event(t, kind, address, data, markers, boundary)
            if t in resets:
                if self.busy_until >= t:
                    raise AmbiguousStimulus("reset at %d meets a pass or readout" % t)
                self.core_reset(t)
                release = t + resets[t]
                ignore_until = release + RESET_TAIL
                self.cfg_valid_from = release + CFG_VALID_DELAY
                self.flag_window(FLAG_CFG_VALID, t, release + RESET_GUARD, t + 4, release + CFG_VALID_DELAY - 2)
            if t < ignore_until:
                continue
            self.cycle(t, line)

        if self.frame is not None:
            raise AmbiguousStimulus("stimulus ends inside an open frame")
        if self.busy_until >= len(lines) + drain:
            raise AmbiguousStimulus("drain too short: busy until %d" % self.busy_until)
        self.probes = [(c, mask, self.flags_at(c, mask)) for c, mask, _ in probes]
        return self

    def status(self):
        c = self.counters
        data = []
        data += [(min(c["acc_writes"], 0xFFFFFFFF) >> (8 * i)) & 0xFF for i in range(4)]
        for name in ("frames_done", "frames_dropped", "frames_aborted", "passes_dropped",
                     "sets_done", "slips"):
            value = min(c[name], 0xFFFF)
            data += [value & 0xFF, value >> 8]
        data.append(0x01)
        return data
