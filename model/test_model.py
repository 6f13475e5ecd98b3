import glob
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import latdec_model as model

FLAT_ROW = [4096 * entry for entry in range(16)]


def make_tile(seed, kind="random"):
    rng = random.Random(seed)
    cdf = gen_cases.random_cdf(rng) if kind == "random" else gen_cases.skewed_cdf(rng)
    weights = gen_cases.random_weights(rng)
    features = gen_cases.random_features(rng)
    hyperprior = gen_cases.random_hyperprior(rng, features)
    symbols, targets = model.draw_tile(weights, cdf, features, hyperprior, rng)
    return weights, cdf, features, hyperprior, symbols, targets


class GeometryTest(unittest.TestCase):
    def test_symbol_sites(self):
        site = model.SITES[1024 * 2 + 259]
        self.assertEqual((site.group, site.k, site.channel, site.index), (2, 259, 1, 5))
        self.assertEqual(site.raster, 8 * 2 + 3)

    def test_group_positions(self):
        self.assertEqual(model.group_position(0, 5), (2, 2))
        self.assertEqual(model.group_position(1, 5), (3, 3))
        self.assertEqual(model.group_position(2, 15), (6, 7))
        self.assertEqual(model.group_position(3, 12), (7, 0))

    def test_neighbors_outside_tile(self):
        self.assertEqual(model.neighbor_rasters(2, 0, 7), (6, -1, -1, 15))
        self.assertEqual(model.neighbor_rasters(3, 7, 0), (-1, 57, 48, -1))
        self.assertEqual(model.neighbor_rasters(1, 7, 7), (54, -1, -1, -1))

    def test_lanes_restart_each_pass(self):
        self.assertEqual(model.lane_of(1023, 3), 0)
        self.assertEqual(model.lane_of(1024, 3), 0)
        self.assertEqual(model.lane_of(1025, 5), 1)
        self.assertEqual(model.lane_of(2047, 5), 3)


class EstimatorTest(unittest.TestCase):
    def check(self, scale_weight, mean_weight, value, expected):
        row = ([scale_weight] + [0] * 7, [mean_weight] + [0] * 7)
        self.assertEqual(model.estimate(row, [value] + [0] * 7), expected)

    def test_floors_are_arithmetic_shifts(self):
        self.check(1, -65, -1, (31, 1))
        self.check(-1, 65, 1, (31, 1))
        self.check(1, -64, 1, (32, 0))
        self.check(16, 1, 16, (33, 0))
        self.check(1, 64, 1, (32, 1))
        self.check(0, -65, 1, (32, -1))
        self.check(0, -97, 2, (32, -2))

    def test_clamps(self):
        row = ([-128] * 8, [-128] * 8)
        self.assertEqual(model.estimate(row, [-128] * 8), (63, 127))
        self.assertEqual(model.estimate(row, [127] * 8), (0, -128))

    def test_all_inputs_used(self):
        row = ([1, 2, 3, 4, 5, 6, 7, 8], [-8, -7, -6, -5, -4, -3, -2, -1])
        inputs = [100, -100, 50, -50, 25, -25, 127, -128]
        scale_sum = 100 - 200 + 150 - 200 + 125 - 150 + 889 - 1024
        mean_sum = -800 + 700 - 300 + 250 - 100 + 75 - 254 + 128
        self.assertEqual(model.estimate(row, inputs), (scale_sum // 256 + 32, (mean_sum + 64) // 128))


class RansStepTest(unittest.TestCase):
    def test_flat_row_with_renormalization(self):
        symbol, state = model.rans_symbol(0x00012345, FLAT_ROW)
        self.assertEqual((symbol, state), (2, 4096 + 0x2345 - 8192))

    def test_top_symbol_wraps(self):
        row = list(FLAT_ROW)
        row[15] = 65000
        self.assertEqual(model.symbol_range(row, 15), (65000, 536))
        symbol, state = model.rans_symbol(0x0003FFFF, row)
        self.assertEqual((symbol, state), (15, 536 * 3 + 65535 - 65000))

    def test_frequency_is_sixteen_bit(self):
        row = list(FLAT_ROW)
        row[15] = 0
        self.assertEqual(model.symbol_range(row, 15), (0, 0))


class RoundTripTest(unittest.TestCase):
    def round_trip(self, lanes, seed, kind="random"):
        weights, cdf, features, hyperprior, symbols, targets = make_tile(seed, kind)
        segment = model.rans_encode(symbols, cdf, lanes)
        result = model.decode_tile(segment, lanes, weights, cdf, features, hyperprior)
        self.assertEqual(result.flags, 0)
        self.assertEqual(result.latents, targets)
        self.assertEqual([(record.q, record.symbol) for record in result.trace], symbols)
        self.assertEqual(len(segment) % 4, 0)
        self.assertLess(len(segment) - result.words_read, 4)

        # every lane sees both kinds of symbol
        for lane in range(lanes):
            used = [record.word_used for record in result.trace if record.lane == lane]
            self.assertIn(0, used)
            self.assertIn(1, used)

    def test_three_lanes(self):
        self.round_trip(3, 11)

    def test_four_lanes(self):
        self.round_trip(4, 12)

    def test_five_lanes(self):
        self.round_trip(5, 13)

    def test_skewed_tables(self):
        for lanes in (3, 4, 5):
            self.round_trip(lanes, 14, "skewed")


class ErrorTest(unittest.TestCase):
    lanes = 4

    @classmethod
    def setUpClass(cls):
        weights, cdf, features, hyperprior, symbols, targets = make_tile(21)
        cls.segment = model.rans_encode(symbols, cdf, cls.lanes)
        cls.tables = (weights, cdf, features, hyperprior)
        cls.needed = cls.decode(cls.segment).words_read

    @classmethod
    def decode(cls, segment):
        return model.decode_tile(segment, cls.lanes, *cls.tables)

    def test_last_word_missing(self):
        flags = self.decode(self.segment[:self.needed - 1]).flags
        self.assertTrue(flags & model.FLAG_TRUNCATED)
        self.assertFalse(flags & model.FLAG_LONG)

    def test_state_words_missing(self):
        flags = self.decode(self.segment[:4]).flags
        self.assertEqual(flags, model.FLAG_TRUNCATED | model.FLAG_STATE)

    def test_long_boundary(self):
        unpadded = self.segment[:self.needed]
        self.assertEqual(self.decode(unpadded + [7] * 3).flags, 0)
        self.assertEqual(self.decode(unpadded + [7] * 4).flags, model.FLAG_LONG)
        self.assertEqual(self.decode(self.segment + [7] * 8).flags, model.FLAG_LONG)

    def test_bad_initial_state(self):
        damaged = list(self.segment)
        damaged[3] ^= 1 << 9
        self.assertTrue(self.decode(damaged).flags & model.FLAG_STATE)

    def test_bad_renormalization_word(self):
        damaged = list(self.segment)
        damaged[self.needed // 2] ^= 1 << 4
        self.assertTrue(self.decode(damaged).flags & model.FLAG_STATE)


class CaseTest(unittest.TestCase):
    directories = sorted(glob.glob(os.path.join(gen_cases.CASES_ROOT, "*")))

    def test_all_cases_present(self):
        names = sorted(os.path.basename(directory) for directory in self.directories)
        self.assertEqual(names, sorted(gen_cases.CASES))

    def test_cases_decode_to_their_expected_files(self):
        for directory in self.directories:
            with self.subTest(case=os.path.basename(directory)):
                self.assertEqual(model.check_case(directory), [])

    def test_file_headers_and_sizes(self):
        for directory in self.directories:
            seed = gen_cases.CASES[os.path.basename(directory)][3]
            header = "// Generated by model/gen_cases.py from seed %d; do not edit.\n" % seed
            total = 0
            for path in glob.glob(os.path.join(directory, "*.hex")):
                with open(path) as handle:
                    self.assertEqual(handle.readline(), header, path)
                total += os.path.getsize(path)
            self.assertLess(total, 3 * 1024 * 1024, directory)

    def test_malformed_kinds_covered(self):
        directory = os.path.join(gen_cases.CASES_ROOT, "n4_malformed")
        flags = model.read_hex(os.path.join(directory, "tiles.hex"))
        self.assertIn(0, flags)
        self.assertIn(model.FLAG_LONG, flags)
        self.assertIn(model.FLAG_STATE, flags)
        self.assertTrue(any(flag & model.FLAG_TRUNCATED for flag in flags))

    def test_credit_segments_shaped(self):
        for lanes in (3, 4, 5):
            directory = os.path.join(gen_cases.CASES_ROOT, "n%d_credit" % lanes)
            segments = model.split_segments(model.read_hex(os.path.join(directory, "bs.hex")))
            trace = model.read_hex(os.path.join(directory, "trace.hex"))
            for tile, segment in enumerate(segments):
                with self.subTest(lanes=lanes, tile=tile):
                    records = trace[model.SYMBOLS_PER_TILE * tile:model.SYMBOLS_PER_TILE * (tile + 1)]
                    used = [(value >> 64) & 1 for value in records]
                    if tile + 1 < len(segments):
                        self.assertEqual(len(segment) - 2 * lanes - sum(used), 3)
                    if tile > 0:
                        self.assertEqual(used[:lanes], [1] * lanes)


if __name__ == "__main__":
    unittest.main()
