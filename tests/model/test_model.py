import os
import sys
import unittest

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import meilen_bd as model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


def case_mismatches(name, expected_path=None):
    """Differences between a written case and the model run again on its stimulus."""
    config = read_hex(os.path.join(CASES, name + "_cfg.hex"))
    stim = read_hex(os.path.join(CASES, name + "_stim.hex"))
    expected = read_hex(expected_path or os.path.join(CASES, name + "_exp.hex"))
    settings = model.Settings()
    for frame in config[gen_cases.CFG_FRAMES:]:
        if frame == gen_cases.CFG_END:
            break
        address = (frame >> 16) & 0x7F
        data = frame & 0xFFFF
        if address == model.REG_ALPHA:
            settings.alpha = data & 0xFF
        elif address == model.REG_GAP:
            settings.gap = data & 0x3F
        elif address == model.REG_GUARD:
            settings.guard = data & 0xFF
        elif address == model.REG_SLOT_LEN:
            settings.slot_len = max(data & 0xFFF, 1024)
    valid = [w for w in stim if w >> 16]
    to_signed = lambda v: v - 256 if v >= 128 else v  # noqa: E731
    samples_i = [to_signed((w >> 8) & 0xFF) for w in valid]
    samples_q = [to_signed(w & 0xFF) for w in valid]
    result = model.run(samples_i, samples_q, settings)
    descriptors = [w & ((1 << 64) - 1) for w in expected if (w >> 64) == gen_cases.KIND_DESCRIPTOR]
    got = result.descriptors()
    return [k for k in range(max(len(got), len(descriptors)))
            if k >= len(got) or k >= len(descriptors) or got[k] != descriptors[k]]


class Preamble(unittest.TestCase):
    def test_first_bits(self):
        bits = "".join(str(b) for b in model.preamble_bits(24))
        self.assertEqual(bits, "111111111000001111011111")

    def test_period(self):
        bits = model.preamble_bits(2 * 511 + 9)
        self.assertEqual(bits[:511 + 9], bits[511:2 * 511 + 9])

    def test_symbols(self):
        a, b = model.preamble_symbols()
        self.assertEqual([int(v) for v in a[:5]], [-1, -1, -1, -1, -1])
        self.assertEqual([int(v) for v in b[:5]], [-1, -1, -1, -1, 1])


class Rounding(unittest.TestCase):
    def test_known_values(self):
        x = [-128, -127, -126, -3, -2, 1, 2, 5, 6, 121, 122, 127]
        r = [-31, -31, -31, -1, 0, 0, 1, 1, 2, 30, 31, 31]
        self.assertEqual(list(model.round6(x)), r)

    def test_symmetric(self):
        r = model.round6(np.arange(-128, 128))
        self.assertEqual(r.min(), -31)
        self.assertEqual(r.max(), 31)


class Lg(unittest.TestCase):
    def test_known_values(self):
        cases = {0: 0, 1: 0, 2: 8, 3: 12, 4: 16, 7: 22, 255: 63, 256: 64, 1 << 21: 168}
        for v, code in cases.items():
            self.assertEqual(model.lg(v), code, v)


class Correlation(unittest.TestCase):
    def test_preamble_reaches_the_bound(self):
        a, b = model.preamble_symbols()
        i = np.concatenate([40 * a, np.zeros(2, dtype=np.int64)])
        q = np.concatenate([40 * b, np.zeros(2, dtype=np.int64)])
        samples_i = np.zeros(2 * model.SPAN + 8, dtype=np.int64)
        samples_q = np.zeros_like(samples_i)
        samples_i[0:2 * model.SPAN:2] = i[:model.SPAN]
        samples_q[0:2 * model.SPAN:2] = q[:model.SPAN]
        magnitude, energy = model.correlate(samples_i, samples_q)
        n = 2 * (model.SPAN - 1)
        self.assertEqual(magnitude[n], (20 * model.SPAN) ** 2)
        self.assertEqual(energy[n], 200 * model.SPAN)
        self.assertEqual(magnitude[n], 2 * model.SPAN * energy[n])
        self.assertEqual(int(np.argmax(magnitude)), n)

    def test_threshold_is_strict(self):
        magnitude = np.full(200, 100, dtype=np.int64)
        energy = np.full(200, 201, dtype=np.int64)
        energy[150] = 200
        energy[151] = 199
        energy[152] = 0
        cross = model.crossings(magnitude, energy, alpha=1, span=64)
        self.assertEqual([bool(c) for c in cross[149:153]], [False, False, True, True])
        cross = model.crossings(np.zeros(200, dtype=np.int64), np.zeros(200, dtype=np.int64), alpha=0)
        self.assertFalse(cross.any())

    def test_no_crossing_before_full_window(self):
        cross = model.crossings(np.ones(300, dtype=np.int64), np.zeros(300, dtype=np.int64), 0)
        first = 2 * (model.SPAN - 1)
        self.assertFalse(cross[:first].any())
        self.assertTrue(cross[first:].all())


class Clusters(unittest.TestCase):
    def test_length_limit_at_alpha_zero(self):
        cross = np.ones(400, dtype=bool)
        magnitude = np.arange(400) % 50
        peaks = model.resolve(cross, magnitude, gap=63, guard=0)
        self.assertEqual([p.index for p in peaks[:3]], [49, 99, 149])
        self.assertEqual([p.released_at for p in peaks[:3]], [128, 192, 256])

    def test_gap_and_tie(self):
        cross = np.zeros(100, dtype=bool)
        magnitude = np.zeros(100, dtype=np.int64)
        cross[[10, 12, 14]] = True
        magnitude[[10, 12, 14]] = [5, 7, 7]
        peaks = model.resolve(cross, magnitude, gap=2, guard=0)
        self.assertEqual(len(peaks), 1)
        self.assertEqual(peaks[0].index, 12)
        self.assertEqual(peaks[0].released_at, 17)

    def test_gap_zero_acts_as_one(self):
        cross = np.zeros(50, dtype=bool)
        cross[[10, 12]] = True
        magnitude = cross.astype(np.int64)
        self.assertEqual(len(model.resolve(cross, magnitude, gap=0, guard=0)), 2)
        self.assertEqual(len(model.resolve(cross, magnitude, gap=2, guard=0)), 1)

    def test_guard_keeps_larger_and_held_on_tie(self):
        cross = np.zeros(300, dtype=bool)
        magnitude = np.zeros(300, dtype=np.int64)
        cross[[10, 40, 70]] = True
        magnitude[[10, 40, 70]] = [5, 9, 9]
        peaks = model.resolve(cross, magnitude, gap=1, guard=64)
        self.assertEqual([p.index for p in peaks], [40])
        self.assertEqual(peaks[0].released_at, 104)

    def test_longest_hold(self):
        segment, results = gen_cases.late()
        main = [p for p in results[0].peaks if p.magnitude == max(q.magnitude for q in results[0].peaks)][0]
        self.assertEqual(main.released_at - main.index, 382)


class Estimator(unittest.TestCase):
    def test_fraction(self):
        self.assertEqual(model.fraction(0, 100, 50), 3)
        self.assertEqual(model.fraction(50, 100, 0), -3)
        self.assertEqual(model.fraction(40, 100, 40), 0)
        self.assertEqual(model.fraction(0, 10, 10), 8)
        self.assertEqual(model.fraction(10, 10, 0), -8)
        self.assertEqual(model.fraction(100, 50, 0), 0)

    def test_clean_preamble(self):
        a, b = model.preamble_symbols()
        i = np.zeros(200, dtype=np.int64)
        q = np.zeros(200, dtype=np.int64)
        last = 2 * (model.SPAN - 1)
        i[0:last + 1:2] = 100 * a
        q[0:last + 1:2] = 100 * b
        power, snr = model.window_estimate(i, q, last)
        self.assertEqual(power, model.lg(model.SPAN * 20000))
        self.assertEqual(snr, 255)
        self.assertEqual(model.window_estimate(np.zeros(200), np.zeros(200), last), (0, 0))

    def test_snr_reference(self):
        rng = np.random.default_rng(1)
        i = rng.integers(-100, 100, 300)
        q = rng.integers(-100, 100, 300)
        power, snr = model.window_estimate(i, q, 200)
        self.assertLess(abs(snr - (128 - 6 * 8)), 12)


class Descriptor(unittest.TestCase):
    def test_fields(self):
        word = model.pack_descriptor(4097, 65520, 168, 255, 256, 255, 0b101)
        self.assertEqual(model.unpack_descriptor(word), {
            "slot": 1, "arrival": 65520, "power": 168, "snr": 255, "count": 256,
            "index": 255, "collided": 1, "dropped": 0, "stale": 1})

    def test_empty_slot(self):
        slot = model.SlotResult(7)
        self.assertEqual(slot.descriptors(), [7 << 52])


class Slots(unittest.TestCase):
    def setUp(self):
        self.segment, results = gen_cases.slots()
        self.settings = self.segment.settings

    def test_closing_sample(self):
        self.assertEqual(model.closing_sample(0, 1024), 1024 + 512 + 2 * (model.SPAN - 1))
        self.assertEqual(model.closing_sample(2, 4095, span=80), 3 * 4095 + 512 + 158)

    def test_queue_drop_keeps_collision(self):
        i, q = self.segment.accepted()
        whole = model.run(i, q, self.settings)
        slot = whole.slots[2]
        position = whole.peaks.index(slot.released[1])
        cut = model.run(i, q, self.settings, queue_drops={position})
        kept = len(slot.records) - 1
        self.assertEqual(len(cut.slots[2].records), kept)
        words = [model.unpack_descriptor(w) for w in cut.slots[2].descriptors()]
        self.assertEqual([(w["count"], w["collided"], w["dropped"]) for w in words], [(kept, 1, 1)] * kept)

    def test_queue_margin(self):
        peaks = [model.Peak(n, 1) for n in range(6)]
        for peak in peaks:
            peak.released_at = peak.index
        spaced = [k * 200.0 for k in range(6)]
        packed = [k * 1.0 for k in range(6)]
        self.assertEqual(model.queue_margin(peaks, spaced), 0)
        self.assertEqual(model.queue_margin(peaks, packed), 5)


class Registers(unittest.TestCase):
    def test_slot_length_floor(self):
        self.assertEqual(model.register_after_write(model.REG_SLOT_LEN, 0x03FF), 1024)
        self.assertEqual(model.register_after_write(model.REG_SLOT_LEN, 0xFFFF), 0x0FFF)
        self.assertEqual(model.register_after_write(model.REG_GAP, 0xFFFF), 0x3F)


class Cases(unittest.TestCase):
    def test_written_cases_agree(self):
        for name in ("single", "slots", "late", "alpha0", "alpha12", "alpha19", "faint", "window", "loud"):
            self.assertEqual(case_mismatches(name), [], name)

    def test_corrupted_case_is_seen(self):
        bad = os.path.join(CASES, "bad_single_exp.hex")
        self.assertNotEqual(case_mismatches("single", bad), [])


if __name__ == "__main__":
    unittest.main()
