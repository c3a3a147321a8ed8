from dataclasses import dataclass

import numpy as np

OUTPUT_CHANNELS = 64
MAX_CHANNELS = 128
STRIP_COLUMNS = 32
STRIP_STEP = 30
COARSE_COLUMNS = 16
SMOOTHED_COLUMNS = 30
FEATURE_CHANNELS_PER_WORD = 16
STEP_CYCLES = 32


def wrap32(value):
    return ((value + 2**31) & 0xFFFFFFFF) - 2**31


def sat8(value):
    return np.clip(value, -128, 127)


# value * scale + rounding stays inside 48 signed bits, so plain integers give the 48-bit result

def requantize(value, scale, shift):
    s = shift & 31
    rounding = 1 << (s - 1) if s > 0 else 0
    return int(min(max((value * scale + rounding) >> s, -128), 127))


def requantize_array(values, scales, shifts):
    return sat8(shifted_array(values, scales, shifts))


def shifted_array(values, scales, shifts):
    s = np.asarray(shifts, dtype=np.int64) & 31
    rounding = np.where(s > 0, np.left_shift(1, np.maximum(s - 1, 0)), 0)
    return (values * np.asarray(scales, dtype=np.int64) + rounding) >> s


def clamped(values, scales, shifts):
    shifted = shifted_array(values, scales, shifts)
    return (shifted < -128) | (shifted > 127)


def coarse_term(value, cscale, cshift):
    return wrap32((value * cscale) << (cshift & 31))


def coarse_term_array(values, cscales, cshift):
    return wrap32(np.left_shift(values * np.asarray(cscales, dtype=np.int64), cshift & 31))


@dataclass
class LevelConfig:
    channels: int
    height: int
    width: int
    strips: int
    coarse_en: int
    cshift: int

    def __post_init__(self):
        if self.channels % 2 or not 2 <= self.channels <= MAX_CHANNELS:
            raise ValueError(f"CHANNELS {self.channels} is not even in 2..128")
        if not 1 <= self.height <= 4095 or not 1 <= self.width <= 4095:
            raise ValueError("HEIGHT and WIDTH must be in 1..4095")
        if not 1 <= self.strips <= 255:
            raise ValueError("STRIPS must be in 1..255")
        if self.coarse_en not in (0, 1) or not 0 <= self.cshift <= 31:
            raise ValueError("COARSE_EN must be 0 or 1 and CSHIFT in 0..31")

    @property
    def register_values(self):
        return [self.channels, self.height, self.width, self.strips, self.coarse_en | self.cshift << 8]

    @property
    def feature_words_per_pixel(self):
        return -(-self.channels // FEATURE_CHANNELS_PER_WORD)

    @property
    def coarse_rows(self):
        return -(-self.height // 2)

    @property
    def row_slots(self):
        return self.strips * self.height + 2


@dataclass
class LevelWeights:
    w_lat: np.ndarray
    bias_lat: np.ndarray
    scale_lat: np.ndarray
    cscale: np.ndarray
    shift_lat: np.ndarray
    w_sm: np.ndarray
    bias_sm: np.ndarray
    scale_sm: np.ndarray
    shift_sm: np.ndarray


@dataclass
class LevelInputs:
    features: np.ndarray
    coarse: np.ndarray


@dataclass
class LevelResult:
    merged: np.ndarray
    smoothed: np.ndarray
    merge_saturated: bool = False
    smooth_saturated: bool = False


def strip_columns(strip):
    return np.arange(STRIP_COLUMNS) + STRIP_STEP * strip - 2


def smoothed_columns(strip):
    return strip_columns(strip)[1:1 + SMOOTHED_COLUMNS]


def inside(columns, width):
    return (columns >= 0) & (columns < width)


# merge

def lateral_sums(config, weights, features):
    channels = config.channels
    products = features[..., :channels].astype(np.int64) @ weights.w_lat[:, :channels].astype(np.int64).T
    return wrap32(weights.bias_lat.astype(np.int64) + products)


def coarse_terms(config, weights, coarse):
    if not config.coarse_en:
        return np.zeros((config.height, STRIP_COLUMNS, OUTPUT_CHANNELS), dtype=np.int64)
    rows = np.arange(config.height) // 2
    columns = np.arange(STRIP_COLUMNS) // 2
    upsampled = coarse.astype(np.int64)[rows][:, columns]
    return coarse_term_array(upsampled, weights.cscale, config.cshift)


def merge_sums(config, weights, features, coarse):
    return wrap32(lateral_sums(config, weights, features) + coarse_terms(config, weights, coarse))


def merge_strip(config, weights, features, coarse, strip):
    sums = merge_sums(config, weights, features, coarse)
    merged = requantize_array(sums, weights.scale_lat, weights.shift_lat)
    merged[:, ~inside(strip_columns(strip), config.width)] = 0
    return merged


# MERGE_SAT: a clamp at a position inside the image
def merge_clamped(config, weights, features, coarse, strip):
    sums = merge_sums(config, weights, features, coarse)
    flags = clamped(sums, weights.scale_lat, weights.shift_lat)
    return bool(np.any(flags[:, inside(strip_columns(strip), config.width)]))


# smoothing

def smoothing_sums(weights, merged):
    height = merged.shape[0]
    padded = np.zeros((height + 2, STRIP_COLUMNS + 2, OUTPUT_CHANNELS), dtype=np.int64)
    padded[1:-1, 1:-1] = merged
    total = np.zeros((height, STRIP_COLUMNS, OUTPUT_CHANNELS), dtype=np.int64)
    for dy in range(3):
        for dx in range(3):
            window = padded[dy:dy + height, dx:dx + STRIP_COLUMNS]
            total += window @ weights.w_sm[:, :, dy, dx].astype(np.int64).T
    return wrap32(weights.bias_sm.astype(np.int64) + total)


def smooth_strip(config, weights, merged, strip):
    sums = smoothing_sums(weights, merged)[:, 1:1 + SMOOTHED_COLUMNS]
    smoothed = requantize_array(sums, weights.scale_sm, weights.shift_sm)
    smoothed[:, ~inside(smoothed_columns(strip), config.width)] = 0
    return smoothed


# SMOOTH_SAT: the same for the smoothed values
def smooth_clamped(config, weights, merged, strip):
    sums = smoothing_sums(weights, merged)[:, 1:1 + SMOOTHED_COLUMNS]
    flags = clamped(sums, weights.scale_sm, weights.shift_sm)
    return bool(np.any(flags[:, inside(smoothed_columns(strip), config.width)]))


def run_level(config, weights, inputs):
    merged = []
    smoothed = []
    merge_saturated = False
    smooth_saturated = False
    for strip in range(config.strips):
        coarse = inputs.coarse[strip] if config.coarse_en else None
        strip_merged = merge_strip(config, weights, inputs.features[strip], coarse, strip)
        merged.append(strip_merged)
        smoothed.append(smooth_strip(config, weights, strip_merged, strip))
        merge_saturated |= merge_clamped(config, weights, inputs.features[strip], coarse, strip)
        smooth_saturated |= smooth_clamped(config, weights, strip_merged, strip)
    return LevelResult(np.array(merged), np.array(smoothed), merge_saturated, smooth_saturated)


def status_flags(result):
    return int(result.merge_saturated) << 5 | int(result.smooth_saturated) << 6


def gather_coarse(coarse_config, coarse_result, config):
    image = np.zeros((config.coarse_rows, -(-config.width // 2), OUTPUT_CHANNELS), dtype=np.int64)
    rows = min(coarse_config.height, image.shape[0])
    for column in range(min(coarse_config.width, image.shape[1])):
        strip = (column + 1) // STRIP_STEP
        if strip < coarse_config.strips:
            local = column - (STRIP_STEP * strip - 2)
            image[:rows, column] = coarse_result.merged[strip, :rows, local]
    coarse = np.zeros((config.strips, config.coarse_rows, COARSE_COLUMNS, OUTPUT_CHANNELS), dtype=np.int64)
    for strip in range(config.strips):
        for local in range(COARSE_COLUMNS):
            column = 15 * strip - 1 + local
            if 0 <= column < image.shape[1]:
                coarse[strip, :, local] = image[:, column]
    return coarse


# stream words

def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * index)
    return word


def with_last(words):
    return [(int(index == len(words) - 1), word) for index, word in enumerate(words)]


def check_lanes(lanes):
    if lanes not in (2, 4):
        raise ValueError(f"LANES {lanes} is not 2 or 4")


def bank_words(row, lanes):
    check_lanes(lanes)
    columns_per_word = 8 // lanes
    columns = row.shape[0]
    words = []
    for group in range(OUTPUT_CHANNELS // lanes):
        for q in range(columns // columns_per_word):
            values = []
            for p in range(columns_per_word):
                for lane in range(lanes):
                    values.append(row[columns_per_word * q + p, lanes * group + lane])
            words.append(pack_bytes(values))
    return words


def feature_words(config, inputs):
    per_pixel = config.feature_words_per_pixel
    words = []
    for strip in range(config.strips):
        for row in range(config.height):
            row_words = []
            for pixel in range(STRIP_COLUMNS):
                values = inputs.features[strip, row, pixel]
                for w in range(per_pixel):
                    row_words.append(pack_bytes(values[16 * w:16 * w + 16]))
            words += with_last(row_words)
    return words


def skip_words(config, inputs, lanes=4):
    if not config.coarse_en:
        return []
    words = []
    for strip in range(config.strips):
        for row in range(config.coarse_rows):
            words += with_last(bank_words(inputs.coarse[strip, row], lanes))
    return words


def merged_words(config, result, lanes=4):
    words = []
    for strip in range(config.strips):
        for row in range(config.height):
            words += with_last(bank_words(result.merged[strip, row], lanes))
    return words


def smoothed_words(config, result, lanes=4):
    columns_per_word = 8 // lanes
    padded_columns = -(-SMOOTHED_COLUMNS // columns_per_word) * columns_per_word
    words = []
    for strip in range(config.strips):
        for row in range(config.height):
            padded = np.zeros((padded_columns, OUTPUT_CHANNELS), dtype=np.int64)
            padded[:SMOOTHED_COLUMNS] = result.smoothed[strip, row]
            words += with_last(bank_words(padded, lanes))
    return words


# weight stream

def bias_words(biases, lanes):
    return [(int(biases[l]) & 0xFFFFFFFF) | (int(biases[l + 1]) & 0xFFFFFFFF) << 32 for l in range(0, lanes, 2)]


def field_word(values, bits):
    word = 0
    for lane, value in enumerate(values):
        word |= (int(value) & ((1 << bits) - 1)) << (bits * lane)
    return word


def lateral_header(weights, group, lanes):
    lane_channels = slice(lanes * group, lanes * group + lanes)
    return bias_words(weights.bias_lat[lane_channels], lanes) + [
        field_word(weights.scale_lat[lane_channels], 16),
        field_word(weights.cscale[lane_channels], 16),
        field_word(weights.shift_lat[lane_channels], 8),
    ]


def lateral_step_word(weights, group, step, lanes):
    values = []
    for lane in range(lanes):
        values += [weights.w_lat[lanes * group + lane, 2 * step + i] for i in range(2)]
    return pack_bytes(values)


def smoothing_header(weights, group, lanes):
    lane_channels = slice(lanes * group, lanes * group + lanes)
    return bias_words(weights.bias_sm[lane_channels], lanes) + [
        field_word(weights.scale_sm[lane_channels], 16),
        field_word(weights.shift_sm[lane_channels], 8),
    ]


def smoothing_step_words(weights, group, channel, lanes):
    taps = []
    for lane in range(lanes):
        taps += list(weights.w_sm[lanes * group + lane, channel].reshape(9))
    words = []
    for start in range(0, len(taps), 8):
        words.append(pack_bytes(taps[start:start + 8]))
    return words


def row_slot_words(config, weights, lateral_active, smoothing_active, lanes):
    check_lanes(lanes)
    groups = OUTPUT_CHANNELS // lanes
    words = []
    for j in range(64 * groups + 8):
        if lateral_active and j < 64 * groups:
            group, step = divmod(j, 64)
            if step == 0:
                words += lateral_header(weights, group, lanes)
            if step < config.channels // 2:
                words.append(lateral_step_word(weights, group, step, lanes))
        if smoothing_active and 2 <= j < 64 * groups + 2:
            group, channel = divmod(j - 2, 64)
            if channel == 0:
                words += smoothing_header(weights, group, lanes)
            words += smoothing_step_words(weights, group, channel, lanes)
    return words


def weight_words(config, weights, lanes=4):
    slots = config.row_slots
    built = {}
    words = []
    for slot in range(slots):
        activity = (slot < slots - 2, slot >= 2)
        if activity not in built:
            built[activity] = with_last(row_slot_words(config, weights, *activity, lanes))
        words += built[activity]
    return words


def step_slots(lanes=4):
    return 64 * (OUTPUT_CHANNELS // lanes) + 8


def level_cycles(config, lanes=4):
    return config.row_slots * step_slots(lanes) * STEP_CYCLES
