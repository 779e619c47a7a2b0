#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py
# Self-test of the reference model
# ----------------------------------------------------------------------------

import math
import os
import random
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import otdr_model as om
from model import gen_cases as cases

CORDIC_GAIN = 1.646760258
GAP = 1280
FRAME_SAMPLES = 32 * 17


def to_complex(values):
    return np.array([complex(i, q) for i, q in values])


def fft_error(inverse, table=None, seed=1):
    rng = random.Random(seed)
    worst = 0.0
    for _ in range(40):
        samples = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(64)]
        got = to_complex(om.fft64_bins(samples, inverse, table))
        z = to_complex(samples)
        want = np.fft.ifft(z) if inverse else np.fft.fft(z) / 64
        worst = max(worst, float(np.max(np.abs(got - want))))
    return worst


def direct_correlation(received, reference, blocks):
    """Lag 32p+m summed over blocks p+1..F'-1, as the specification defines it."""
    e = to_complex(received)
    x = to_complex(reference)
    result = np.zeros(om.RANGE_BINS, dtype=complex)
    for p in range(om.PARTITIONS):
        for b in range(p + 1, blocks):
            ref = x[32 * (b - p - 1):32 * (b - p)]
            for m in range(32):
                start = 32 * (b - 1) + m
                result[32 * p + m] += np.sum(e[start:start + 32] * np.conj(ref))
    return result


def port_lines(length):
    return [[0, 0, 0, 0, 0, 0, 0] for _ in range(length)]


def add_frame(lines, start, samples, step=4):
    for n in range(samples):
        lines[start + step * n][0:7] = [1, 1, 1, 1, 1 if n == 0 else 0, 8, 8]
    return start + step * (samples - 1)


def run_lines(lines, config=()):
    model = om.Otdr(config)
    model.run([tuple(line) for line in lines], [], drain=3000)
    return model


class Arithmetic(unittest.TestCase):

    def test_fft_forward(self):
        self.assertLess(fft_error(False), 4.0)

    def test_fft_inverse(self):
        self.assertLess(fft_error(True), 4.0)

    def test_fft_wrong_twiddle_sign_is_caught(self):
        wrong = [(c, -s) for c, s in om.TWIDDLE[False]]
        self.assertGreater(fft_error(False, wrong), 100.0)

    def test_cordic(self):
        rng = random.Random(2)
        for _ in range(3000):
            i, q = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
            self.assertLess(abs(om.cordic_mag(i, q) - CORDIC_GAIN * math.hypot(i, q)), 4.0)
        self.assertEqual(om.cordic_mag(0, 0), 0)

    def test_rounding_and_saturation(self):
        self.assertEqual(om.rnd(3, 1), 2)
        self.assertEqual(om.rnd(-3, 1), -1)
        self.assertEqual(om.rnd(-5, 2), -1)
        self.assertEqual(om.sat(40000, 16), 32767)
        self.assertEqual(om.sat(-40000, 16), -32768)
        self.assertEqual(om.usat(-1, 32), 0)


class Correlation(unittest.TestCase):

    def test_reflector(self):
        rng = random.Random(3)
        blocks = 17
        lag = 75
        gain = complex(5, -3)
        history = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(32 * blocks + lag)]
        reference = history[lag:]
        received = []
        for n in range(32 * blocks):
            past = history[n]
            value = gain * complex(*past)
            received.append((om.sat(int(round(value.real)), 12), om.sat(int(round(value.imag)), 12)))
        shift = 2
        magnitudes, _ = om.frame_magnitudes(received, reference, blocks, shift)
        predicted = CORDIC_GAIN * np.abs(direct_correlation(received, reference, blocks)) / (8192 * 2 ** shift)
        got = np.array(magnitudes, dtype=float)
        self.assertEqual(int(np.argmax(got)), lag)
        peak = float(predicted[lag])
        self.assertGreater(peak, 500.0)
        self.assertLess(float(np.max(np.abs(got - predicted))), 0.005 * peak + 8.0)


class Saturation(unittest.TestCase):

    def tone_blocks(self, blocks, received, reference, k=5):
        x8 = [[(0, 0)] * om.BINS for _ in range(blocks)]
        r16 = [[(0, 0)] * om.BINS for _ in range(blocks)]
        for b in range(blocks):
            r16[b][k] = received
            if b > 0:
                x8[b][k] = reference
        return x8, r16

    def test_first_crossing_in_write_order(self):
        # rnd(2 * 32767 * 127, 6) = 130044 a block: 64 terms stay below the rail,
        # the 65th of partition 0 (block 65) is its first saturating write
        x8, r16 = self.tone_blocks(70, (32767, 32767), (127, 127))
        found = []
        acc = om.accumulate(x8, r16, 70, found)
        first = found[0]
        self.assertEqual(first, (om.write_cycle(65, 5, 0), 0, 5, "i high"))
        self.assertEqual(om.write_cycle(65, 5, 0), 128 * 65 + 2 * om.bitrev(5, 6))
        self.assertEqual(acc[0][5], (om.ACC_HIGH, 0))
        self.assertEqual({kind for _, _, _, kind in found}, {"i high"})
        self.assertEqual(sorted(found), found)
        self.assertEqual(len([f for f in found if f[1] == 1]), 70 - 66)

    def test_load_block_never_saturates(self):
        x8, r16 = self.tone_blocks(1, (-32768, -32768), (127, 127))
        x8[0][5] = (-128, -128)
        found = []
        om.accumulate(x8, r16, 1, found)
        self.assertEqual(found, [])

    def rail_frame(self, excess, rail_shift=0):
        frame = cases.RailFrame("q low", excess)
        om.ACC_LOW += rail_shift
        samples = frame.samples()
        received = [rx for _, rx in samples]
        reference = [ref for ref, _ in samples]
        x8, r16 = om.frame_blocks(received, reference, frame.blocks)
        found = []
        try:
            acc = om.accumulate(x8, r16, frame.blocks, found)
        finally:
            om.ACC_LOW -= rail_shift
        return frame, acc, found

    def test_exact_rail_does_not_saturate(self):
        frame, acc, found = self.rail_frame([0] * 15 + [1])
        self.assertEqual([p[0][1] for p in acc], [om.ACC_LOW] * 16)
        self.assertEqual(found, [(om.write_cycle(frame.lead + 15, 0, 15), 15, 0, "q low")])

    def test_off_by_one_rail_is_caught(self):
        _, _, found = self.rail_frame([0] * 15 + [1], rail_shift=1)
        self.assertGreater(len(found), 1)

    def test_cut_frame_near_rail_is_refused(self):
        model = om.Otdr()
        frame = om.Frame(0, om.Config(om.DEFAULT_CONFIG))
        rail = cases.RailFrame("i high", [0] * 16)
        samples = rail.samples()[:om.BLOCK * (rail.lead + 8) + 3]
        frame.received = [rx for _, rx in samples]
        frame.reference = [ref for ref, _ in samples]
        frame.write_base = 0
        frame.epoch = 0
        with self.assertRaises(om.AmbiguousStimulus):
            model.cut_frame(frame)


class FrameRules(unittest.TestCase):
    def test_gap_rule(self):
        lines = port_lines(12000)
        last = add_frame(lines, 100, FRAME_SAMPLES)
        add_frame(lines, last + GAP - 1, 1)
        last = add_frame(lines, last + GAP, FRAME_SAMPLES)
        model = run_lines(lines, [(0x01, 0)])
        self.assertEqual(model.counters["frames_dropped"], 1)
        self.assertEqual(model.counters["frames_done"], 2)
        self.assertEqual(len(model.words), 1024)

    def test_abort_rules(self):
        lines = port_lines(12000)
        last = add_frame(lines, 100, 40)
        last = add_frame(lines, last + 4, 1)
        last = add_frame(lines, last + GAP, 50)
        lines[last + 2][0:7] = [1, 1, 1, 1, 0, 8, 8]
        last = add_frame(lines, last + 2 + GAP, 60)
        model = run_lines(lines, [(0x01, 0)])
        self.assertEqual(model.counters["frames_aborted"], 3)
        self.assertEqual(model.counters["frames_dropped"], 1)
        self.assertEqual(model.counters["frames_done"], 0)
        self.assertEqual(model.counters["acc_writes"], 1024 * (2 + 2 + 2))

    def test_samples_beyond_frame_ignored(self):
        lines = port_lines(12000)
        last = add_frame(lines, 100, FRAME_SAMPLES + 100)
        model = run_lines(lines, [(0x01, 0)])
        self.assertEqual(model.counters["frames_aborted"], 0)
        self.assertEqual(model.counters["frames_done"], 1)

    def test_disabled_frame_dropped(self):
        lines = port_lines(4000)
        add_frame(lines, 100, FRAME_SAMPLES)
        model = run_lines(lines, [(0x00, 0x06)])
        self.assertEqual(model.counters["frames_dropped"], 1)
        self.assertEqual(model.counters["acc_writes"], 0)

    def test_pairing_slips(self):
        model = om.Otdr()
        model.base_holding = om.Config(om.DEFAULT_CONFIG)
        for cycle in range(6):
            model.cycle(cycle, (1, cycle, 0, 0, 0, 0, 0))
        self.assertEqual(model.counters["slips"], 2)
        model.cycle(6, (0, 0, 0, 1, 0, 0, 0))
        self.assertEqual(model.fifo[0], (1, 0))
        for cycle in range(7, 12):
            model.cycle(cycle, (0, 0, 0, 1, 0, 0, 0))
        self.assertEqual(model.counters["slips"], 4)


class RingResets(unittest.TestCase):
    # A ring reset of 700 ring cycles from line 200, with FRAME_BLOCKS 17
    # written before it and frames of 32 blocks of samples
    LENGTH = 700
    SAMPLES = 32 * 32

    def setUp(self):
        om.set_period(1.0)
        self.reset = om.TIMING.ring_reset(200, self.LENGTH)

    def run_events(self, starts, events, config=((0x01, 17),)):
        lines = port_lines(14000)
        for start in starts:
            add_frame(lines, start, self.SAMPLES)
        model = om.Otdr(config)
        model.run([tuple(line) for line in lines], sorted(events), drain=3000)
        return model

    def test_frame_inside_keeps_values(self):
        model = self.run_events([200 + om.CONFIG_GUARD + 10], [(200, 3, 0, self.LENGTH)])
        self.assertEqual(model.counters["frames_done"], 1)
        self.assertEqual(model.counters["acc_writes"], 17 * 1024)

    def test_marker_at_release_is_refused(self):
        with self.assertRaises(om.AmbiguousStimulus):
            self.run_events([self.reset.release + 4], [(200, 3, 0, self.LENGTH)])

    def test_core_release_inside_keeps_defaults(self):
        release = 1064
        self.assertTrue(self.reset.held_first <= release + 2 <= self.reset.held_last)
        model = self.run_events([release + om.CFG_VALID_DELAY],
                                [(200, 3, 0, self.LENGTH), (release - 64, 2, 0, 64)])
        self.assertEqual(model.counters["frames_done"], 1)
        self.assertEqual(model.counters["acc_writes"], 32 * 1024)

    def test_core_release_at_edge_of_view_is_refused(self):
        release = self.reset.held_first - 3
        with self.assertRaises(om.AmbiguousStimulus):
            self.run_events([release + om.CFG_VALID_DELAY],
                            [(200, 3, 0, self.LENGTH), (release - 64, 2, 0, 64)])

    def test_write_in_ring_reset_is_refused(self):
        with self.assertRaises(om.AmbiguousStimulus):
            self.run_events([], [(200, 3, 0, self.LENGTH), (self.reset.release - 100, 1, 0x03, 2)])

    def test_probe_in_ring_reset_is_refused(self):
        with self.assertRaises(om.AmbiguousStimulus):
            self.run_events([], [(200, 3, 0, self.LENGTH), (3000, 5, 0x01, 0x01)])

    def test_write_in_flight_at_core_release_is_refused(self):
        release = 1064
        with self.assertRaises(om.AmbiguousStimulus):
            self.run_events([release + om.CFG_VALID_DELAY],
                            [(release - 64, 2, 0, 64), (release - 20, 1, 0x03, 2)])


def case_period(info):
    """Timing of the clock edges that a case was made for."""
    if info[13:15] != [om.RING_PERIOD_PS, om.RING_PHASE_PS]:
        raise AssertionError("case made for another ring clock: %s" % info[13:15])
    timing = om.set_period(info[12] / 1000)
    if timing.start != info[15]:
        raise AssertionError("case starts in core cycle %d, not %d" % (info[15], timing.start))
    return timing


class CaseFiles(unittest.TestCase):
    # OTDR_CASES names another folder of cases, such as one made for another period
    ROOT = os.environ.get("OTDR_CASES",
                          os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "cases"))

    def read(self, name, file):
        with open(os.path.join(self.ROOT, name, file)) as handle:
            lines = handle.read().splitlines()
        self.assertTrue(lines[0].startswith("// generated by model/gen_cases.py"))
        return [int(line, 16) for line in lines[1:]]

    def signed(self, value, bits):
        value &= (1 << bits) - 1
        return value - (1 << bits) if value >> (bits - 1) else value

    def test_cases_match_model(self):
        names = [n for n in sorted(os.listdir(self.ROOT))
                 if not n.startswith("unit_") and os.path.exists(os.path.join(self.ROOT, n, "info.hex"))]
        self.assertEqual(len(names), 11)
        alone = 0
        for name in names:
            info = self.read(name, "info.hex")
            case_period(info)
            stim = self.read(name, "stim.hex")
            config = [(w >> 8, w & 0xFF) for w in self.read(name, "config.hex")]
            events = [(w >> 32, (w >> 24) & 0xFF, (w >> 16) & 0xFF, w & 0xFFFF)
                      for w in self.read(name, "events.hex")]
            self.assertEqual(info[0], len(stim))
            self.assertEqual(info[3], len(events))
            self.assertEqual(info[4], len(config))
            lines = [((w >> 42) & 1, self.signed(w >> 34, 8), self.signed(w >> 26, 8),
                      (w >> 25) & 1, (w >> 24) & 1, self.signed(w >> 12, 12), self.signed(w, 12))
                     for w in stim]
            outcomes = []
            for delay in ((om.CONFIG_DELAY,) if not info[8] else (2 * om.CONFIG_GUARD, 0)):
                model = om.Otdr(config, boundary_delay=delay)
                model.run(lines, events, info[1], boundary=bool(info[8]))
                outcomes.append((model.words, model.status()))
                self.assertEqual([(c, a, b) for c, kind, a, b in events if kind == 5], model.probes, name)
            self.assertEqual(outcomes[0], (self.read(name, "expect.hex"), self.read(name, "status.hex")),
                             name)
            self.assertEqual([cases.sat_word(line) for line in model.sat_lines()], self.read(name, "sat.hex"), name)
            self.assertEqual(info[9], len(model.sat_lines()), name)
            self.assertEqual(info[11], cases.lone_lanes(model, events, info[0] + info[1]), name)
            alone |= info[11]
            self.assertEqual(info[2], len(outcomes[0][0]))
            if info[8]:
                alternative = (self.read(name, "expect_alt.hex"), self.read(name, "status_alt.hex"))
                self.assertEqual(outcomes[1], alternative, name)
                self.assertNotEqual(outcomes[0][0], outcomes[1][0], name)

        # every lane saturates alone in some window
        self.assertEqual(alone, 0xFF)


class CaseReach(unittest.TestCase):
    """The saturating frames of two cases still reach the limits they are for."""

    def run_case(self, name):
        files = CaseFiles()
        info = files.read(name, "info.hex")
        case_period(info)
        config = [(w >> 8, w & 0xFF) for w in files.read(name, "config.hex")]
        events = [(w >> 32, (w >> 24) & 0xFF, (w >> 16) & 0xFF, w & 0xFFFF)
                  for w in files.read(name, "events.hex")]
        lines = [((w >> 42) & 1, files.signed(w >> 34, 8), files.signed(w >> 26, 8),
                  (w >> 25) & 1, (w >> 24) & 1, files.signed(w >> 12, 12), files.signed(w, 12))
                 for w in files.read(name, "stim.hex")]
        model = om.Otdr(config, boundary_delay=om.CONFIG_DELAY)
        model.run(lines, events, info[1])
        return model

    def test_accumulator_rails_and_inverse_clamp(self):
        om.CLAMP_TRACE = []
        try:
            model = self.run_case("reset_ring")
            clamps = set(om.CLAMP_TRACE)
        finally:
            om.CLAMP_TRACE = None
        top = (1 << 23) - 1
        reached = set()
        for frame in model.frames:
            if isinstance(frame, tuple) or frame.state != "added":
                continue
            for bins in frame.acc:
                for i, q in bins:
                    reached |= {name for name, hit in (("i high", i == top), ("i low", i == -top - 1),
                                                       ("q high", q == top), ("q low", q == -top - 1)) if hit}
        self.assertEqual(reached, {"i high", "i low", "q high", "q low"})
        self.assertIn((1, 7, "diff_im"), clamps)

    def test_canceller_tap_rails(self):
        step = om.Canceller.step
        reached = set()

        def traced(canceller, *arguments):
            out = step(canceller, *arguments)
            reached.update(c for w in canceller.weights for c in w if c in (32767, -32768))
            return out

        om.Canceller.step = traced
        try:
            self.run_case("nec_converge")
        finally:
            om.Canceller.step = step
        self.assertEqual(reached, {32767, -32768})


if __name__ == "__main__":
    unittest.main()
