#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_glarus_cfr_model.py    Tests of the Glarus-CFR reference model
# ---------------------------------------------------------------------------

import math
import os
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import glarus_cfr_model as model


def nearest_quarter(a, b2):
    """Reference rounding of |d| = |a| / (2 b2) to quarters, ties away from zero."""
    quarters = Fraction(4 * abs(a), 2 * b2)
    return math.floor(quarters + Fraction(1, 2))


def sample(i, q, mute=0, cfr=1, bypass=1, valid=1):
    return (valid, model.pack_sample(i, q), mute, cfr, bypass)


def quiet(count, **flags):
    return [sample(0, 0, **flags) for _ in range(count)]


def impulse_tables(num_pulse_gen=4):
    """Scale g = 1/2 everywhere and pulse taps of one at tap 32 only."""
    tables = model.Tables(num_pulse_gen)
    tables.threshold = 1 << 20
    tables.scale = [16384] * 256
    for generator in range(num_pulse_gen):
        for phase in range(4):
            tables.pulse[generator][64 * phase + 32] = 1024 + 64 * generator + phase
    return tables


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

class Arithmetic(unittest.TestCase):

    def test_rna_examples(self):
        self.assertEqual(model.rna(-3, 1), -2)
        self.assertEqual(model.rna(3, 1), 2)
        self.assertEqual(model.rna(-5, 2), -1)
        self.assertEqual(model.rna(5, 2), 1)
        self.assertEqual(model.rna(6, 2), 2)
        self.assertEqual(model.rna(-6, 2), -2)
        self.assertEqual(model.rna(-7, 2), -2)
        self.assertEqual(model.rna(0, 14), 0)
        self.assertEqual(model.rna(8192, 14), 1)
        self.assertEqual(model.rna(-8192, 14), -1)
        self.assertEqual(model.rna(8191, 14), 0)
        self.assertEqual(model.rna(-8191, 14), 0)

    def test_rna_against_fraction(self):
        for shift in (1, 2, 8, 11, 14, 15):
            for value in range(-3 * (1 << shift), 3 * (1 << shift) + 1, max(1, (1 << shift) // 16)):
                exact = Fraction(value, 1 << shift)
                expected = math.floor(abs(exact) + Fraction(1, 2)) * (1 if exact >= 0 else -1)
                self.assertEqual(model.rna(value, shift), expected, (value, shift))

    def test_sat16(self):
        self.assertEqual(model.sat16(32768), 32767)
        self.assertEqual(model.sat16(-32769), -32768)
        self.assertEqual(model.sat16(-32768), -32768)
        self.assertEqual(model.sat16(123), 123)

    def test_magnitude_full_scale(self):
        self.assertEqual(model.magnitude_squared(-32768, -32768), 1 << 23)
        self.assertEqual(model.magnitude_squared(32767, 32767), (2 * 32767 * 32767) >> 8)
        self.assertEqual(model.scale_lookup(1 << 23), (255, 255))
        self.assertEqual(model.scale_lookup((1 << 23) - 1), (255, 255))
        self.assertEqual(model.scale_lookup(0x123456), (0x24, 0x68))


# ---------------------------------------------------------------------------
# Peak position (DR-1, DR-2)
# ---------------------------------------------------------------------------

class Position(unittest.TestCase):

    def check(self, u, v, peak=1 << 21):
        a, b2, q = model.rounded_offset(peak - u, peak, peak - v)
        self.assertEqual(q, nearest_quarter(a, b2), (u, v, a, b2))
        return a, b2, q

    def test_sweep_small_grid(self):
        for u in range(1, 60):
            for v in range(0, 60):
                self.check(u, v)

    def test_decision_points(self):
        # 4|a| = k b2 + e around k = 1 (|d| = 1/8) and k = 3 (|d| = 3/8)
        seen = set()
        for scale in (1, 7, 1000, 99991):
            for u in range(1, 60):
                for v in range(0, 500):
                    a = v - u
                    b2 = u + v
                    for k in (1, 3):
                        e = 4 * abs(a) - k * b2
                        if abs(e) <= 1:
                            self.check(u * scale, v * scale)
                            seen.add((k, e, a > 0))
        for k in (1, 3):
            for e in (-1, 0, 1):
                for sign in (True, False):
                    self.assertIn((k, e, sign), seen)

    def test_exact_ties_round_away(self):
        # tie at 1/8 gives a quarter, tie at 3/8 gives a half
        self.assertEqual(self.check(3, 5)[2], 1)
        self.assertEqual(self.check(5, 3)[2], 1)
        self.assertEqual(self.check(1, 7)[2], 2)
        self.assertEqual(self.check(7, 1)[2], 2)
        self.assertEqual(self.check(2, 3)[2], 0)
        self.assertEqual(self.check(1, 2)[2], 1)
        self.assertEqual(self.check(2, 13)[2], 1)
        self.assertEqual(self.check(2, 15)[2], 2)

    def test_review_example(self):
        # m = 0.50, 0.64, 0.30 gives d = -0.208, which rounds to -1/4
        scale = 1 << 22
        m_prev, m_peak, m_next = int(0.50 * scale), int(0.64 * scale), int(0.30 * scale)
        a, b2, q = model.rounded_offset(m_prev, m_peak, m_next)
        self.assertEqual((q, a > 0), (1, True))
        self.assertEqual(model.base_and_phase(100, a, q), (100, 1))

    def test_five_offsets(self):
        n = 40
        cases = [
            ((5, 5), (n, 0)),          # d = 0
            ((3, 5), (n, 1)),          # d = -1/4
            ((1, 99), (n, 2)),         # d near -1/2
            ((5, 3), (n + 1, 3)),      # d = +1/4
            ((9, 0), (n + 1, 2)),      # d = +1/2, plateau
        ]
        for (u, v), expected in cases:
            peak = 1 << 21
            a, b2, q = model.rounded_offset(peak - u, peak, peak - v)
            self.assertEqual(model.base_and_phase(n, a, q), expected, (u, v))
            base, phase = expected
            centre = Fraction(base) - Fraction(phase, 4)
            d = Fraction(-a, 2 * b2)
            self.assertLessEqual(abs(centre - n - d), Fraction(1, 8), (u, v))
            self.assertGreaterEqual(base, n)

    def test_offset_bounded_at_candidates(self):
        for u in range(1, 40):
            for v in range(0, 40):
                a, b2, q = model.rounded_offset(100 - u, 100, 100 - v)
                self.assertLessEqual(Fraction(abs(a), 2 * b2), Fraction(1, 2))


# ---------------------------------------------------------------------------
# Gain index (DR-3)
# ---------------------------------------------------------------------------

class GainIndex(unittest.TestCase):

    def reference(self, yi, yq):
        # min(255, floor(256 |y|)) with |y| = sqrt(yi^2 + yq^2) / 2^15
        return min(255, math.isqrt(yi * yi + yq * yq) // 128)

    def test_boundaries(self):
        for k in (1, 2, 3, 15, 16, 64, 127, 128, 200, 254, 255):
            self.assertEqual(model.gain_index(128 * k, 0), k)
            self.assertEqual(model.gain_index(0, -128 * k), k)
            self.assertEqual(model.gain_index(128 * k - 1, 0), k - 1)
            # largest sum of squares below the boundary
            target = 16384 * k * k - 1
            found = False
            for yi in range(128 * k - 1, 0, -1):
                rest = target - yi * yi
                yq = math.isqrt(rest)
                if yq * yq == rest:
                    found = True
                    self.assertEqual(model.gain_index(yi, yq), k - 1)
                    break
            self.assertFalse(found and target % 4 == 3)

    def test_review_example(self):
        # I = 0.5, Q = 0 reads entry 128, not 64
        self.assertEqual(model.gain_index(16384, 0), 128)

    def test_clamp(self):
        self.assertEqual(model.gain_index(-32768, -32768), 255)
        self.assertEqual(model.gain_index(32767, 0), 255)
        self.assertEqual(model.gain_index(23170, 23170), 255)
        self.assertEqual(model.gain_index(32640, 0), 255)
        self.assertEqual(model.gain_index(32639, 0), 254)

    def test_sweep(self):
        for yi in range(-32768, 32768, 97):
            for yq in (0, 1, -1, 181, -23170, 32767):
                self.assertEqual(model.gain_index(yi, yq), self.reference(yi, yq))


# ---------------------------------------------------------------------------
# Selector and dispatcher
# ---------------------------------------------------------------------------

class Selection(unittest.TestCase):

    def test_free_rule(self):
        dispatcher = model.Dispatcher(1)
        self.assertEqual(dispatcher.take(100), 0)
        self.assertIsNone(dispatcher.take(163))
        self.assertEqual(dispatcher.take(164), 0)

    def test_lowest_free_generator(self):
        dispatcher = model.Dispatcher(4)
        self.assertEqual([dispatcher.take(b) for b in (0, 10, 20, 30, 40, 64, 74, 83)],
                         [0, 1, 2, 3, None, 0, 1, None])

    def test_tie_keeps_held(self):
        selector = model.PeakSelector()
        first = {"m": 500, "tag": "first"}
        self.assertIsNone(selector.step(10, first))
        self.assertIsNone(selector.step(13, {"m": 500, "tag": "second"}))
        self.assertIsNone(selector.step(15, None))
        self.assertEqual(selector.step(18, None)["tag"], "first")

    def test_greater_replaces_and_release_opens(self):
        selector = model.PeakSelector()
        selector.step(10, {"m": 500, "tag": "first"})
        selector.step(17, {"m": 501, "tag": "last"})
        released = selector.step(18, {"m": 100, "tag": "next"})
        self.assertEqual(released["tag"], "last")
        self.assertEqual(selector.window, 18)
        self.assertEqual(selector.step(26, None)["tag"], "next")


# ---------------------------------------------------------------------------
# Data path
# ---------------------------------------------------------------------------

def peak_samples(u, v, peak_i=20000):
    """Three samples whose squared magnitudes are exactly M - u, M, M - v."""
    m_peak = model.magnitude_squared(peak_i, 0)
    triple = []
    for target in (m_peak - u, m_peak, m_peak - v):
        for i in range(peak_i, 0, -1):
            rest = 256 * target - i * i
            if rest < 0:
                continue
            q = math.isqrt(rest)
            if q * q < rest:
                q += 1
            if model.magnitude_squared(i, q) == target:
                triple.append((i, q))
                break
    assert len(triple) == 3
    return triple


class DataPath(unittest.TestCase):

    def test_idle_passes_through_bypass(self):
        tables = impulse_tables()
        samples = [sample(100 * n - 3000, 50 - 7 * n) for n in range(60)]
        result = model.simulate(samples, tables)
        for n, (valid, word) in enumerate(result.output):
            self.assertEqual(valid, 1)
            self.assertEqual(model.unpack_sample(word), (100 * n - 3000, 50 - 7 * n))

    def test_muted_and_invalid_are_zero(self):
        tables = impulse_tables()
        samples = [sample(20000, 0, mute=1), sample(20000, 0, valid=0), sample(5, 5)]
        result = model.simulate(samples, tables)
        self.assertEqual(result.output, [(1, 0), (0, 0), (1, model.pack_sample(5, 5))])
        self.assertEqual(result.peaks, [])

    def test_single_peak_cancelled_at_base(self):
        tables = impulse_tables()
        samples = quiet(50)
        for k, (i, q) in enumerate(peak_samples(3, 5)):
            samples[19 + k] = sample(i, q)
        result = model.simulate(samples, tables, trace=True)
        self.assertEqual(len(result.jobs), 1)
        job = result.jobs[0]
        self.assertEqual((job["n"], job["base"], job["phase"], job["generator"]), (20, 20, 1, 0))
        self.assertEqual(result.sum_i[20], model.rna(job["ci"] * 1025, 11))
        self.assertEqual(sum(1 for s in result.sum_i if s), 1)

    def test_plateau_one_candidate_and_late_base(self):
        tables = impulse_tables()
        samples = quiet(50)
        i, q = peak_samples(9, 0)[1]
        samples[19] = sample(i - 300, q)
        samples[20] = sample(i, q)
        samples[21] = sample(i, q)
        result = model.simulate(samples, tables)
        self.assertEqual(list(result.candidates), [20])
        self.assertEqual((result.jobs[0]["base"], result.jobs[0]["phase"]), (21, 2))

    def test_threshold_strict(self):
        tables = impulse_tables()
        samples = quiet(30)
        samples[10] = sample(16384, 0)
        tables.threshold = model.magnitude_squared(16384, 0)
        self.assertEqual(model.simulate(samples, tables).peaks, [])
        tables.threshold -= 1
        self.assertEqual(len(model.simulate(samples, tables).peaks), 1)

    def test_cfr_disabled_or_muted_not_candidate(self):
        tables = impulse_tables()
        for flags in ({"cfr": 0}, {"mute": 1}):
            samples = quiet(30)
            samples[10] = sample(20000, 0, **flags)
            self.assertEqual(model.simulate(samples, tables).peaks, [])

    def test_overload_drops(self):
        tables = impulse_tables()
        samples = quiet(200)
        for k in range(6):
            samples[10 + 10 * k] = sample(20000 + k, 0)
        result = model.simulate(samples, tables)
        self.assertEqual(result.drops, 2)
        self.assertEqual([p["generator"] for p in result.peaks], [0, 1, 2, 3, None, None])

    def test_drop_count_saturates(self):
        registers = model.Registers(model.Tables(4))
        registers.add_drops(0xFFFE)
        registers.add_drops(5)
        self.assertEqual(registers.read(model.ADDR_DROP_COUNT), 0xFFFF)
        registers.write(model.ADDR_DROP_COUNT, 0)
        self.assertEqual(registers.read(model.ADDR_DROP_COUNT), 0)

    def test_predistorter_taps_per_sample(self):
        tables = impulse_tables()
        for tap in range(3):
            tables.gain[tap] = [((tap + 1) * 1000 + index) | ((index - tap) & 0xFFFF) << 16
                                for index in range(256)]
        samples = [sample(16384, 0, bypass=0), sample(0, 0, bypass=0), sample(0, 0, bypass=0),
                   sample(0, 0, bypass=1), sample(16384, 0, bypass=1), sample(0, 0, bypass=0)]
        result = model.simulate(samples, tables)
        words = [tables.gain[tap][128] for tap in range(3)]
        for tap in range(3):
            gi = model.signed(words[tap], 16)
            gq = model.signed(words[tap] >> 16, 16)
            expected = model.pack_sample(model.rna(gi * 16384, 14), model.rna(gq * 16384, 14))
            self.assertEqual(result.output[tap][1], expected)
        self.assertEqual(model.unpack_sample(result.output[4][1]), (16384, 0))
        self.assertEqual(result.output[5][1], 0)

    def test_coefficient_interpolation(self):
        scale = [0] * 256
        scale[0x24] = (3 & 0xFFFF) | ((-5 & 0xFFFF) << 16)
        coef = model.coefficient(0x124000, 16384, -16384, scale)
        self.assertEqual((coef["index"], coef["frac"]), (0x24, 0x80))
        self.assertEqual(coef["g"], 3 + model.rna(-5 * 128, 8))
        self.assertEqual(coef["g"], 0)


if __name__ == "__main__":
    unittest.main(verbosity=1)
