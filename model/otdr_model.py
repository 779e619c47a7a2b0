# ----------------------------------------------------------------------------
# otdr_model.py
# Bit-exact reference model of the locator
# ----------------------------------------------------------------------------

import math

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


def accumulate(x8, r16, blocks):
    """A_p[k] from its definition, saturating at 24 bits."""
    acc = [[(0, 0)] * BINS for _ in range(PARTITIONS)]
    for p in range(PARTITIONS):
        for b in range(blocks):
            for k in range(BINS):
                ref = x8[b - p][k] if b >= p else (0, 0)
                product = complex_product_conj(r16[b][k], ref)
                term = (rnd(product[0], 6), rnd(product[1], 6))
                if b == 0:
                    acc[p][k] = term
                else:
                    old = acc[p][k]
                    acc[p][k] = (sat(old[0] + term[0], 24), sat(old[1] + term[1], 24))
    return acc


def frame_magnitudes(received, reference, blocks, inv_shift):
    """Range-bin magnitudes (512) of one completed frame, plus its accumulators."""
    x8, r16 = frame_blocks(received, reference, blocks)
    acc = accumulate(x8, r16, blocks)
    magnitudes = [0] * RANGE_BINS
    for p in range(PARTITIONS):
        inverse_input = [(sat(rnd(a[0], inv_shift), 16), sat(rnd(a[1], inv_shift), 16))
                         for a in acc[p]]
        out = fft64(inverse_input, True)
        for t in range(BLOCK):
            m = bitrev(t, 5)
            magnitudes[BLOCK * p + m] = cordic_mag(*out[2 * t])
    return magnitudes, acc


# ----------------------------------------------------------------------------
# Port-level behaviour
# ----------------------------------------------------------------------------

DEFAULT_CONFIG = {0x00: 0x07, 0x01: 32, 0x02: 1, 0x03: 4, 0x04: 3}

# Windows in port cycles that the generator keeps its decisions clear of.
# The RTL fixes the exact latencies; the model only needs bounds on them.
PASS_START = (0, 300)          # after the frame's last sample
PASS_LENGTH = (1024, 1300)     # pass start to the set's last range-sum write
STREAM_SLACK = 40              # first word and skid latency
CONFIG_DELAY = 100              # ring write event to the holding register
CONFIG_GUARD = 200             # no marker this close after a ring event
RESET_TAIL = 2                 # cycles after the last low sample of rst_n still ignored
CFG_VALID_DELAY = 8            # first marker judged with CFG_VALID, from rst_n's first high sample
RESET_GUARD = 300              # no marker this close after a core reset ends, but those dropped
PROBE_LOAD = 80                # flags probe to its snapshot load
PROBE_GUARD = 400              # no other ring event this close to a flags probe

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
        self.ready_low = []
        self.words = []
        self.frames = []
        self.flag_windows = {bit: [] for bit in FLAG_DEFAULT}
        self.reset_drops = set()
        self.probes = []
        self.cfg_valid_from = -1
        self.frame = None
        self.core_reset()

    # state cleared by a core reset
    def core_reset(self, cycle=None):
        if cycle is not None and self.frame is not None:
            self.flag_window(FLAG_FRAME_OPEN, self.frame.start, cycle + 4, self.frame.start + 8, cycle - 8)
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
        if kind == 1:
            self.ring.write(address, data)
        else:
            self.ring = Config(DEFAULT_CONFIG)
        near = [m for m in markers if cycle <= m < cycle + CONFIG_GUARD and m not in self.reset_drops]
        delay = CONFIG_DELAY
        if near:
            if not boundary:
                raise AmbiguousStimulus("marker %d within %d cycles of ring event %d"
                                        % (near[0], CONFIG_GUARD, cycle))
            delay = self.boundary_delay
        self.holding_changes.append((cycle + delay, Config(self.ring.values)))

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

        magnitudes, acc = frame_magnitudes(frame.received, frame.reference, frame.blocks,
                                           frame.config.inv_shift)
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
    # Sample path
    # ------------------------------------------------------------------

    def abort(self, cycle):
        frame = self.frame
        self.flag_window(FLAG_FRAME_OPEN, frame.start, cycle + 8, frame.start + 8, frame.last - 8)
        frame.state = "aborted"
        self.counters["frames_aborted"] += 1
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
        if not config.enable or not gap_ok or cycle < self.cfg_valid_from:
            self.counters["frames_dropped"] += 1
            self.frames.append(("dropped", cycle))
            return
        frame = Frame(cycle, config)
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
        ring_events = {}
        probes = []
        for c, kind, a, b in events:
            if kind == 2:
                resets[c] = b
            elif kind in (1, 3):
                ring_events.setdefault(c, []).append((kind, a, b))
            elif kind == 5:
                probes.append((c, a, b))

        # Strobes from the reset's first cycle to two cycles after it are never
        # taken. Markers from 2 to 7 cycles after it meet CFG_VALID = 0 and drop,
        # whatever the configuration.
        self.reset_drops = set()
        for c, length in resets.items():
            release = c + length
            for m in markers:
                if release + RESET_TAIL <= m < release + CFG_VALID_DELAY:
                    self.reset_drops.add(m)
                elif c - 4 <= m < release + RESET_TAIL + RESET_GUARD:
                    raise AmbiguousStimulus("marker %d near the core reset at %d" % (m, c))

        ring_cycles = sorted(set(c for c, kind, _, _ in events if kind in (1, 3, 5)))
        for c, _, _ in probes:
            if [r for r in ring_cycles if r != c and abs(r - c) < PROBE_GUARD]:
                raise AmbiguousStimulus("ring event within %d cycles of the probe at %d" % (PROBE_GUARD, c))
            if [r for r in resets if r - PROBE_GUARD < c < r + resets[r] + RESET_GUARD]:
                raise AmbiguousStimulus("probe at %d near a core reset" % c)
            if c + PROBE_GUARD >= len(lines) + drain:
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
