import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fpn_model as fpn


def scalar_wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def random_bytes(rng, shape):
    return rng.integers(-128, 128, size=shape, dtype=np.int64)


def random_weights(rng, channels):
    w_lat = random_bytes(rng, (64, 128))
    w_lat[:, channels:] = 0
    return fpn.LevelWeights(
        w_lat=w_lat,
        bias_lat=rng.integers(-2**31, 2**31, size=64, dtype=np.int64),
        scale_lat=rng.integers(0, 65536, size=64, dtype=np.int64),
        cscale=rng.integers(0, 65536, size=64, dtype=np.int64),
        shift_lat=rng.integers(0, 256, size=64, dtype=np.int64),
        w_sm=random_bytes(rng, (64, 64, 3, 3)),
        bias_sm=rng.integers(-2**31, 2**31, size=64, dtype=np.int64),
        scale_sm=rng.integers(0, 65536, size=64, dtype=np.int64),
        shift_sm=rng.integers(0, 256, size=64, dtype=np.int64),
    )


class Requantize(unittest.TestCase):

    def test_rounding(self):
        self.assertEqual(fpn.requantize(5, 1, 1), 3)
        self.assertEqual(fpn.requantize(3, 1, 1), 2)
        self.assertEqual(fpn.requantize(-3, 1, 1), -1)
        self.assertEqual(fpn.requantize(-5, 1, 1), -2)
        self.assertEqual(fpn.requantize(-6, 1, 1), -3)
        self.assertEqual(fpn.requantize(-7, 3, 2), -5)
        self.assertEqual(fpn.requantize(-10, 1, 2), -2)
        self.assertEqual(fpn.requantize(-11, 1, 2), -3)

    def test_shift_zero(self):
        self.assertEqual(fpn.requantize(-100, 1, 0), -100)
        self.assertEqual(fpn.requantize(63, 2, 0), 126)
        self.assertEqual(fpn.requantize(64, 2, 0), 127)

    def test_shift_31(self):
        self.assertEqual(fpn.requantize(2**30, 1, 31), 1)
        self.assertEqual(fpn.requantize(2**30 - 1, 1, 31), 0)
        self.assertEqual(fpn.requantize(-2**30, 1, 31), 0)
        self.assertEqual(fpn.requantize(-2**30 - 1, 1, 31), -1)
        self.assertEqual(fpn.requantize(-2**31, 1, 31), -1)
        self.assertEqual(fpn.requantize(2**31 - 1, 100, 31), 100)
        self.assertEqual(fpn.requantize(-2**31, 100, 31), -100)

    def test_largest_scale(self):
        self.assertEqual(fpn.requantize(1000, 65535, 20), 62)
        self.assertEqual(fpn.requantize(-1000, 65535, 20), -62)
        self.assertEqual(fpn.requantize(2**31 - 1, 65535, 31), 127)
        self.assertEqual(fpn.requantize(-2**31, 65535, 31), -128)

    def test_saturation(self):
        self.assertEqual(fpn.requantize(127, 1, 0), 127)
        self.assertEqual(fpn.requantize(128, 1, 0), 127)
        self.assertEqual(fpn.requantize(-128, 1, 0), -128)
        self.assertEqual(fpn.requantize(-129, 1, 0), -128)
        self.assertEqual(fpn.requantize(255, 1, 1), 127)
        self.assertEqual(fpn.requantize(254, 1, 1), 127)
        self.assertEqual(fpn.requantize(253, 1, 1), 127)
        self.assertEqual(fpn.requantize(-257, 1, 1), -128)
        self.assertEqual(fpn.requantize(-258, 1, 1), -128)

    def test_shift_upper_bits_ignored(self):
        self.assertEqual(fpn.requantize(-5, 1, 0xE1), -2)
        self.assertEqual(fpn.requantize(-100, 1, 0x20), -100)
        self.assertEqual(fpn.requantize(2**30, 1, 0xFF), 1)

    def test_array_matches_scalar(self):
        rng = np.random.default_rng(11)
        values = rng.integers(-2**31, 2**31, size=(500, 64), dtype=np.int64)
        values[0] = -2**31
        values[1] = 2**31 - 1
        scales = rng.integers(0, 65536, size=64, dtype=np.int64)
        scales[:4] = [0, 1, 65535, 65535]
        shifts = rng.integers(0, 256, size=64, dtype=np.int64)
        shifts[:4] = [0, 31, 0xE0, 0x3F]
        result = fpn.requantize_array(values, scales, shifts)
        for index in range(0, 500, 7):
            for o in range(64):
                expected = fpn.requantize(int(values[index, o]), int(scales[o]), int(shifts[o]))
                self.assertEqual(int(result[index, o]), expected)


class CoarseTerm(unittest.TestCase):

    def test_wrap(self):
        self.assertEqual(fpn.coarse_term(1, 1, 31), -2**31)
        self.assertEqual(fpn.coarse_term(-127, 65535, 31), -2**31)
        self.assertEqual(fpn.coarse_term(-128, 65535, 31), 0)
        self.assertEqual(fpn.coarse_term(100, 60000, 9), -1222967296)
        self.assertEqual(fpn.coarse_term(-100, 60000, 9), 1222967296)
        self.assertEqual(fpn.coarse_term(127, 65535, 0), 8322945)
        self.assertEqual(fpn.coarse_term(-128, 65535, 4), -134215680)

    def test_array_matches_scalar(self):
        values = np.arange(-128, 128, dtype=np.int64)
        for cscale in (0, 1, 3, 255, 40000, 65535):
            for cshift in (0, 1, 4, 9, 17, 30, 31):
                terms = fpn.coarse_term_array(values, np.full(256, cscale), cshift)
                for value, term in zip(values, terms):
                    self.assertEqual(int(term), scalar_wrap32((int(value) * cscale) << cshift))


class BruteForce(unittest.TestCase):

    def setUp(self):
        rng = np.random.default_rng(2024)
        self.config = fpn.LevelConfig(channels=6, height=3, width=35, strips=2, coarse_en=1, cshift=5)
        config = self.config
        self.weights = random_weights(rng, config.channels)
        self.weights.bias_lat = rng.integers(-2**20, 2**20, size=64, dtype=np.int64)
        self.weights.cscale = rng.integers(0, 2000, size=64, dtype=np.int64)
        self.weights.scale_lat = rng.integers(1000, 4000, size=64, dtype=np.int64)
        self.weights.shift_lat = 20 + rng.integers(0, 3, size=64, dtype=np.int64)
        self.weights.bias_sm = rng.integers(-2**20, 2**20, size=64, dtype=np.int64)
        self.weights.scale_sm = rng.integers(1000, 4000, size=64, dtype=np.int64)
        self.weights.shift_sm = 22 + rng.integers(0, 3, size=64, dtype=np.int64)
        self.weights.bias_lat[0] = 2**31 - 100
        self.weights.bias_lat[1] = -2**31 + 100

        self.image = random_bytes(rng, (config.height, config.width, config.channels))
        coarse_width = -(-config.width // 2)
        self.coarse_image = random_bytes(rng, (config.coarse_rows, coarse_width, 64))

        features = random_bytes(rng, (config.strips, config.height, 32, 16))
        coarse = random_bytes(rng, (config.strips, config.coarse_rows, 16, 64))
        for strip in range(config.strips):
            for local in range(32):
                x = 30 * strip - 2 + local
                if 0 <= x < config.width:
                    features[strip, :, local, :config.channels] = self.image[:, x]
            for local in range(16):
                x = 15 * strip - 1 + local
                if 0 <= x < coarse_width:
                    coarse[strip, :, local] = self.coarse_image[:, x]
        self.inputs = fpn.LevelInputs(features, coarse)
        self.result = fpn.run_level(config, self.weights, self.inputs)

    def merged_value(self, y, x, o):
        config = self.config
        weights = self.weights
        if not (0 <= y < config.height and 0 <= x < config.width):
            return 0
        lateral = int(weights.bias_lat[o])
        for i in range(config.channels):
            lateral += int(weights.w_lat[o, i]) * int(self.image[y, x, i])
        lateral = scalar_wrap32(lateral)
        coarse = int(self.coarse_image[y // 2, x // 2, o])
        term = scalar_wrap32((coarse * int(weights.cscale[o])) << config.cshift)
        total = scalar_wrap32(lateral + term)
        scale = int(weights.scale_lat[o])
        shift = int(weights.shift_lat[o]) & 31
        rounding = 1 << (shift - 1) if shift else 0
        return max(-128, min(127, (total * scale + rounding) >> shift))

    def smoothed_value(self, y, x, o):
        config = self.config
        weights = self.weights
        if not (0 <= x < config.width):
            return 0
        total = int(weights.bias_sm[o])
        for c in range(64):
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    total += int(weights.w_sm[o, c, dy + 1, dx + 1]) * self.merged_value(y + dy, x + dx, c)
        total = scalar_wrap32(total)
        scale = int(weights.scale_sm[o])
        shift = int(weights.shift_sm[o]) & 31
        rounding = 1 << (shift - 1) if shift else 0
        return max(-128, min(127, (total * scale + rounding) >> shift))

    def check_merged(self, merged):
        for strip in range(self.config.strips):
            for y in range(self.config.height):
                for local in range(32):
                    x = 30 * strip - 2 + local
                    for o in range(64):
                        self.assertEqual(int(merged[strip, y, local, o]), self.merged_value(y, x, o),
                                         f"merged strip {strip} row {y} column {x} channel {o}")

    def check_smoothed(self, smoothed, pixels):
        for strip, y, local, o in pixels:
            x = 30 * strip - 2 + local
            self.assertEqual(int(smoothed[strip, y, local - 1, o]), self.smoothed_value(y, x, o),
                             f"smoothed strip {strip} row {y} column {x} channel {o}")

    def smoothed_pixels(self):
        pixels = [(0, 0, 1, 5), (0, 0, 2, 7), (0, 1, 30, 63), (1, 2, 1, 0), (1, 1, 2, 33), (1, 0, 6, 12), (1, 2, 7, 3)]
        rng = np.random.default_rng(5)
        for _ in range(6):
            pixels.append((int(rng.integers(2)), int(rng.integers(3)), int(rng.integers(1, 31)), int(rng.integers(64))))
        return pixels

    def test_merged(self):
        self.check_merged(self.result.merged)

    def test_smoothed(self):
        self.check_smoothed(self.result.smoothed, self.smoothed_pixels())

    def test_values_spread(self):
        merged = self.result.merged
        self.assertGreater(len(np.unique(merged)), 100)
        self.assertGreater(len(np.unique(self.result.smoothed)), 100)

    def test_rejects_wrong_value(self):
        merged = self.result.merged.copy()
        merged[1, 2, 17, 40] ^= 1
        with self.assertRaises(AssertionError):
            self.check_merged(merged)
        smoothed = self.result.smoothed.copy()
        smoothed[1, 2, 6, 3] += 1
        with self.assertRaises(AssertionError):
            self.check_smoothed(smoothed, self.smoothed_pixels())

    def test_merge_flag(self):
        config = self.config
        weights = self.weights
        clamped = False
        for y in range(config.height):
            for x in range(config.width):
                for o in range(64):
                    lateral = int(weights.bias_lat[o])
                    for i in range(config.channels):
                        lateral += int(weights.w_lat[o, i]) * int(self.image[y, x, i])
                    coarse = int(self.coarse_image[y // 2, x // 2, o])
                    term = scalar_wrap32((coarse * int(weights.cscale[o])) << config.cshift)
                    total = scalar_wrap32(scalar_wrap32(lateral) + term)
                    shift = int(weights.shift_lat[o]) & 31
                    rounding = 1 << (shift - 1) if shift else 0
                    value = (total * int(weights.scale_lat[o]) + rounding) >> shift
                    clamped |= not -128 <= value <= 127
        self.assertTrue(clamped)
        self.assertEqual(self.result.merge_saturated, clamped)

    def test_outside_columns_zero(self):
        self.assertTrue(np.all(self.result.merged[0, :, :2] == 0))
        self.assertTrue(np.all(self.result.merged[1, :, 7:] == 0))
        self.assertTrue(np.all(self.result.smoothed[0, :, 0] == 0))
        self.assertTrue(np.all(self.result.smoothed[1, :, 6:] == 0))


class Flags(unittest.TestCase):

    # one channel with one weight, so that each output is a chosen input pixel
    def setUp(self):
        self.config = fpn.LevelConfig(channels=2, height=2, width=20, strips=1, coarse_en=0, cshift=0)
        self.weights = fpn.LevelWeights(
            w_lat=np.zeros((64, 128), dtype=np.int64),
            bias_lat=np.zeros(64, dtype=np.int64),
            scale_lat=np.ones(64, dtype=np.int64),
            cscale=np.zeros(64, dtype=np.int64),
            shift_lat=np.zeros(64, dtype=np.int64),
            w_sm=np.zeros((64, 64, 3, 3), dtype=np.int64),
            bias_sm=np.zeros(64, dtype=np.int64),
            scale_sm=np.ones(64, dtype=np.int64),
            shift_sm=np.zeros(64, dtype=np.int64),
        )
        self.weights.w_lat[3, 0] = 127
        self.features = np.zeros((1, 2, 32, 16), dtype=np.int64)

    def run_level(self):
        return fpn.run_level(self.config, self.weights, fpn.LevelInputs(self.features, None))

    def test_clean_level(self):
        self.features[0, 1, 10, 0] = 1
        result = self.run_level()
        self.assertEqual((result.merge_saturated, result.smooth_saturated), (False, False))
        self.assertEqual(fpn.status_flags(result), 0)

    def test_merge_clamp_inside(self):
        self.features[0, 1, 10, 0] = 2
        result = self.run_level()
        self.assertEqual((result.merge_saturated, result.smooth_saturated), (True, False))
        self.assertEqual(fpn.status_flags(result), 0x20)

    def test_merge_clamp_outside(self):
        # local column 1 is global column -1, local 22 is global 20 = WIDTH
        self.features[0, 0, 1, 0] = 100
        self.features[0, 1, 22, 0] = -100
        result = self.run_level()
        self.assertFalse(result.merge_saturated)

    def test_smooth_clamp_outside_only(self):
        # the last column inside feeds the first column outside through the dx = -1 tap alone
        self.features[0, 0, 21, 0] = 1
        self.weights.w_sm[5, 3, 1, 0] = 127
        self.weights.w_lat[3, 0] = 127
        result = self.run_level()
        self.assertEqual(int(result.merged[0, 0, 21, 3]), 127)
        self.assertEqual((result.merge_saturated, result.smooth_saturated), (False, False))
        self.weights.w_sm[5, 3, 1, 1] = 127
        result = self.run_level()
        self.assertEqual(fpn.status_flags(result), 0x40)


class Streams(unittest.TestCase):

    def setUp(self):
        rng = np.random.default_rng(7)
        self.weights = random_weights(rng, 128)

    def slot_words(self, channels, lanes, lateral=True, smoothing=True):
        config = fpn.LevelConfig(channels=channels, height=1, width=29, strips=1, coarse_en=1, cshift=0)
        return fpn.row_slot_words(config, self.weights, lateral, smoothing, lanes)

    def test_weight_word_counts(self):
        self.assertEqual(len(self.slot_words(128, 4)), 6288)
        self.assertEqual(len(self.slot_words(128, 2)), 32 * (4 + 64 + 3 + 3 * 64))
        self.assertEqual(len(self.slot_words(2, 4, smoothing=False)), 16 * 6)
        self.assertEqual(len(self.slot_words(48, 4, smoothing=False)), 16 * 29)
        self.assertEqual(len(self.slot_words(2, 4, lateral=False)), 16 * 324)
        self.assertEqual(len(self.slot_words(2, 4, lateral=False, smoothing=False)), 0)

    def test_weight_stream_slots(self):
        config = fpn.LevelConfig(channels=2, height=3, width=29, strips=1, coarse_en=1, cshift=0)
        words = fpn.weight_words(config, self.weights)
        self.assertEqual(len(words), 2 * 96 + 5280 + 2 * 5184)
        lasts = [index for index, (last, _) in enumerate(words) if last]
        self.assertEqual(lasts, [95, 191, 5471, 10655, 15839])
        single = fpn.LevelConfig(channels=2, height=1, width=29, strips=1, coarse_en=0, cshift=0)
        words = fpn.weight_words(single, self.weights)
        self.assertEqual(len(words), 96 + 5184)
        self.assertEqual([index for index, (last, _) in enumerate(words) if last], [95, 5279])

    def test_weight_word_order(self):
        weights = self.weights
        words = self.slot_words(128, 4)
        bias = [int(b) & 0xFFFFFFFF for b in weights.bias_lat[:4]]
        self.assertEqual(words[0], bias[0] | bias[1] << 32)
        self.assertEqual(words[1], bias[2] | bias[3] << 32)
        self.assertEqual(words[2] & 0xFFFF, weights.scale_lat[0])
        self.assertEqual(words[3] >> 48, weights.cscale[3])
        self.assertEqual((words[4] >> 16) & 0xFF, weights.shift_lat[2])
        self.assertEqual((words[5] >> 8) & 0xFF, int(weights.w_lat[0, 1]) & 0xFF)
        self.assertEqual((words[7] >> 48) & 0xFF, int(weights.w_lat[3, 4]) & 0xFF)
        self.assertEqual(words[8], (int(weights.bias_sm[0]) & 0xFFFFFFFF) | (int(weights.bias_sm[1]) & 0xFFFFFFFF) << 32)
        self.assertEqual(words[10] >> 48, weights.scale_sm[3])
        self.assertEqual(words[11] >> 24, weights.shift_sm[3])
        self.assertEqual(words[12] & 0xFF, int(weights.w_sm[0, 0, 0, 0]) & 0xFF)
        self.assertEqual(words[13] & 0xFF, int(weights.w_sm[0, 0, 2, 2]) & 0xFF)
        self.assertEqual((words[13] >> 8) & 0xFF, int(weights.w_sm[1, 0, 0, 0]) & 0xFF)
        self.assertEqual((words[16] >> 24) & 0xFF, int(weights.w_sm[3, 0, 2, 2]) & 0xFF)
        self.assertEqual(words[16] >> 32, 0)
        self.assertEqual((words[17] >> 8) & 0xFF, int(weights.w_lat[0, 7]) & 0xFF)
        self.assertEqual(words[18] & 0xFF, int(weights.w_sm[0, 1, 0, 0]) & 0xFF)

    def test_bank_layout(self):
        row = np.arange(32 * 64).reshape(32, 64) % 251 - 120
        words = fpn.bank_words(row, 4)
        self.assertEqual(len(words), 256)
        word = words[5 * 16 + 7]
        for p in range(2):
            for lane in range(4):
                self.assertEqual((word >> (8 * (4 * p + lane))) & 0xFF, int(row[14 + p, 20 + lane]) & 0xFF)
        words = fpn.bank_words(row, 2)
        self.assertEqual(len(words), 256)
        word = words[9 * 8 + 3]
        for p in range(4):
            for lane in range(2):
                self.assertEqual((word >> (8 * (2 * p + lane))) & 0xFF, int(row[12 + p, 18 + lane]) & 0xFF)

    def test_output_word_counts(self):
        config = fpn.LevelConfig(channels=48, height=3, width=40, strips=2, coarse_en=1, cshift=0)
        rng = np.random.default_rng(3)
        result = fpn.LevelResult(random_bytes(rng, (2, 3, 32, 64)), random_bytes(rng, (2, 3, 30, 64)))
        self.assertEqual(len(fpn.merged_words(config, result)), 6 * 256)
        smoothed = fpn.smoothed_words(config, result)
        self.assertEqual(len(smoothed), 6 * 240)
        self.assertEqual([index for index, (last, _) in enumerate(smoothed) if last][:2], [239, 479])
        first = smoothed[15][1]
        self.assertEqual(first & 0xFF, int(result.smoothed[0, 0, 0, 4]) & 0xFF)
        self.assertEqual(first >> 56, int(result.smoothed[0, 0, 1, 7]) & 0xFF)
        smoothed = fpn.smoothed_words(config, result, lanes=2)
        self.assertEqual(len(smoothed), 6 * 256)
        last_word = smoothed[7][1]
        self.assertEqual(last_word & 0xFF, int(result.smoothed[0, 0, 28, 0]) & 0xFF)
        self.assertEqual(last_word >> 32, 0)
        inputs = fpn.LevelInputs(random_bytes(rng, (2, 3, 32, 48)), random_bytes(rng, (2, 2, 16, 64)))
        features = fpn.feature_words(config, inputs)
        self.assertEqual(len(features), 6 * 32 * 3)
        self.assertEqual(features[4][1] >> 120, int(inputs.features[0, 0, 1, 31]) & 0xFF)
        self.assertEqual(len(fpn.skip_words(config, inputs)), 4 * 128)
        self.assertEqual(fpn.level_cycles(config), 8 * 33024)

    def test_lanes_checked(self):
        with self.assertRaises(ValueError):
            fpn.bank_words(np.zeros((32, 64), dtype=np.int64), 3)
        with self.assertRaises(ValueError):
            self.slot_words(128, 3)
        with self.assertRaises(ValueError):
            fpn.LevelConfig(channels=3, height=1, width=29, strips=1, coarse_en=1, cshift=0)

    def test_gather_coarse(self):
        coarse_config = fpn.LevelConfig(channels=16, height=2, width=29, strips=1, coarse_en=0, cshift=0)
        config = fpn.LevelConfig(channels=16, height=4, width=58, strips=2, coarse_en=1, cshift=2)
        rng = np.random.default_rng(9)
        merged = random_bytes(rng, (1, 2, 32, 64))
        merged[0, :, :2] = 0
        merged[0, :, 31] = 0
        coarse = fpn.gather_coarse(coarse_config, fpn.LevelResult(merged, None), config)
        self.assertEqual(coarse.shape, (2, 2, 16, 64))
        self.assertTrue(np.array_equal(coarse[0, :, 1:], merged[0, :, 2:17]))
        self.assertTrue(np.all(coarse[0, :, 0] == 0))
        self.assertTrue(np.array_equal(coarse[1], merged[0, :, 16:32]))


if __name__ == "__main__":
    unittest.main()
