#!/usr/bin/env python3
"""Tests of the search-path model."""

import pathlib
import random
import subprocess
import sys
import tempfile
import unittest

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import search  # noqa: E402


class AgcTest(unittest.TestCase):

    def test_gain_table(self):
        self.assertEqual(search.gain_times_four(0), 4)
        self.assertEqual(search.gain_times_four(16), 64)
        self.assertEqual(search.gain_times_four(31), 7 * 128)
        values = [search.gain_times_four(code) for code in range(32)]
        self.assertEqual(values, sorted(set(values)))

    def test_select_keeps_peak_under_target(self):
        for peak in range(2049):
            code = search.agc_select(peak)
            self.assertLessEqual(peak * search.gain_times_four(code), 4 * search.PEAK_TARGET)
            if code < 31:
                self.assertGreater(peak * search.gain_times_four(code + 1),
                                   4 * search.PEAK_TARGET)

    def test_scale_rounds_down_and_saturates(self):
        self.assertEqual(search.agc_scale(2047, 16), 32752)
        self.assertEqual(search.agc_scale(-2048, 31), -32768)
        self.assertEqual(search.agc_scale(2047, 31), 32767)
        self.assertEqual(search.agc_scale(-1, 0), -1)
        self.assertEqual(search.agc_scale(-1, 1), -2)
        self.assertEqual(search.agc_scale(3, 1), 3)

    def test_gain_changes_only_at_block_ends(self):
        rng = random.Random(3)
        samples = [(rng.randrange(-300, 300), rng.randrange(-300, 300)) for _ in range(100)]
        _, gains = search.agc_run(samples, block=10)
        for index in range(1, 100):
            if index % 10:
                self.assertEqual(gains[index], gains[index - 1])
        self.assertEqual(gains[0], search.GAIN_RESET)
        self.assertNotEqual(gains[10], search.GAIN_RESET)

    def test_hold_freezes_gain_and_restarts_block(self):
        rng = random.Random(4)
        samples = [(rng.randrange(-2000, 2000), 0) for _ in range(60)]
        samples[25:] = [(rng.randrange(-50, 50), 0) for _ in range(35)]
        hold = [12 <= index < 40 for index in range(60)]
        _, gains = search.agc_run(samples, block=10, hold=hold)
        self.assertEqual(set(gains[12:41]), {gains[12]})
        self.assertEqual(gains[49], gains[40])
        self.assertNotEqual(gains[50], gains[40])

    def test_fixed_gain(self):
        words, gains = search.agc_run([(100, -100)] * 5, block=2, fixed=True, fixed_gain=9)
        self.assertEqual(gains, [9] * 5)
        self.assertEqual(words[0], (search.agc_scale(100, 9), search.agc_scale(-100, 9)))


class CorrelatorTest(unittest.TestCase):

    def test_window_round(self):
        self.assertEqual(search.window_round(32767), 127)
        self.assertEqual(search.window_round(-32768), -128)
        self.assertEqual(search.window_round(127), 0)
        self.assertEqual(search.window_round(128), 1)
        self.assertEqual(search.window_round(-129), -1)
        self.assertEqual(search.window_round(-384), -1)
        self.assertEqual(search.window_round(-385), -2)

    def test_chip_product_is_conjugate_product(self):
        for chip in range(8):
            for bit in (0, 1):
                value = (1 - 2 * bit) * (1j ** chip)
                product = complex(5, -3) * value.conjugate()
                re, im = search.chip_product(5, -3, chip, bit)
                self.assertEqual((re, im), (round(product.real), round(product.imag)))

    def test_matched_code_gives_full_sum(self):
        rng = random.Random(5)
        codes = [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(32)]
        bits = search.code_bits(codes[9])
        lag = 3
        amplitude = 20
        window = [(0, 0)] * (lag + search.WINDOW)
        for chip in range(search.CHIPS):
            value = amplitude * (1 - 2 * bits[chip]) * (1j ** chip)
            window[lag + 2 * chip] = (round(value.real), round(value.imag))
        mags = search.correlate(window, codes)
        self.assertEqual(len(mags), lag + 1)
        self.assertEqual(mags[lag][9], (64 * amplitude) ** 2 >> search.MAG_SHIFT)
        self.assertEqual(max(mags[lag]), mags[lag][9])

    def test_fast_correlation_matches_direct_sum(self):
        rng = random.Random(6)
        codes = [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(32)]
        window = [(rng.randrange(-128, 128), rng.randrange(-128, 128)) for _ in range(140)]
        mags = search.correlate(window, codes)
        for lag in (0, 7, 13):
            for code in (0, 17, 31):
                re, im = search.correlation(window, search.code_bits(codes[code]), lag)
                self.assertEqual(mags[lag][code], search.magnitude(re, im))

    def test_cycles_per_sample(self):
        self.assertEqual([search.sample_cycles(lanes) for lanes in (6, 8, 12)], [43, 32, 22])
        for lanes in range(6, 13):
            self.assertLess(search.sample_cycles(lanes), 46.875)


class SorterTest(unittest.TestCase):

    def test_insertion_units_match_closed_form(self):
        rng = random.Random(1)
        for _ in range(300):
            results = []
            for lag in range(rng.randrange(1, 12)):
                for code in range(32):
                    results.append((lag, code, rng.randrange(6) * rng.randrange(2, 4)))
            self.assertEqual(search.sorter_hardware(results), search.sorter_best(results))

    def test_tie_rules(self):
        results = [(0, 4, 100), (1, 4, 100), (2, 3, 100), (3, 4, 120), (4, 20, 120)]
        entries = search.sorter_best(results)
        self.assertEqual(entries[0], (120, 3, 4))
        self.assertEqual(entries[1], (120, 4, 20))
        self.assertEqual(entries[2], (100, 2, 3))
        self.assertEqual(search.sorter_best([(0, 7, 50), (5, 7, 50)]), [(50, 0, 7)])

    def test_cells(self):
        entries = [(900, 1, 3), (500, 2, 4), (200, 3, 5)]
        self.assertEqual(search.count_cells(entries, detect=500), 2)
        self.assertEqual(search.count_cells(entries, detect=0, max_cells=1), 1)
        self.assertEqual(search.count_cells(entries, detect=1000), 0)
        k = search.mid_k_from_registers(0x0000_000C, 0x8000_0000)
        self.assertEqual(search.midamble_codes(entries, 2, k), [12, 16])
        self.assertEqual(k[1], 3)
        self.assertEqual(k[31], 2)


class CaptureTest(unittest.TestCase):

    def test_capture_never_starts_inside_the_search(self):
        for lag in (0, 1, 1055, 1056, 1999):
            start = search.capture_start(2000, lag, 1500, 1056)
            first = search.searched_samples(2000)
            self.assertGreaterEqual(start, first)
            self.assertLess(start, first + 1056)
            self.assertEqual(start % 1056, (lag + 1500) % 1056)

    def test_default_slot_offset(self):
        start = search.capture_start(12800, 500)
        self.assertEqual(start % 12800, (500 + 11744) % 12800)
        self.assertEqual(start, 12800 + 12244)

    def test_dwell_plan(self):
        entries = [(900, 41, 3)]
        plan = search.dwell_plan(100, entries, cap_offset=10, subframe_len=50)
        self.assertEqual(plan["searched"], range(0, 226))
        self.assertEqual(plan["capture"].start, 251)
        self.assertEqual(plan["phase"], 1)
        self.assertIsNone(search.dwell_plan(100, entries, detect=1000)["capture"])


class VectorTest(unittest.TestCase):

    def test_committed_vectors_match_the_generator(self):
        committed = HERE.parent / "tests" / "cases" / "search"
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, str(HERE / "gen_search_vectors.py"), "--out", folder],
                           check=True, capture_output=True)
            for path in sorted(pathlib.Path(folder).iterdir()):
                self.assertEqual(path.read_text(), (committed / path.name).read_text(), path.name)


if __name__ == "__main__":
    unittest.main()
