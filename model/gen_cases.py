import math
import os
import random
import sys

import latdec_model as model

CASES_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# name: (lanes, tiles, table kind, seed)
CASES = {
    "n3_random": (3, 8, "random", 3001),
    "n4_random": (4, 8, "random", 4001),
    "n5_random": (5, 8, "random", 5001),
    "n3_skewed": (3, 8, "skewed", 3002),
    "n4_skewed": (4, 8, "skewed", 4002),
    "n5_skewed": (5, 8, "skewed", 5002),
    "n3_malformed": (3, 8, "malformed", 3003),
    "n4_malformed": (4, 8, "malformed", 4003),
    "n5_malformed": (5, 8, "malformed", 5003),
    "n3_reset": (3, 2, "random", 3004),
    "n4_reset": (4, 2, "random", 4004),
    "n5_reset": (5, 2, "random", 5004),
    "n3_credit": (3, 4, "credit", 3005),
    "n4_credit": (4, 4, "credit", 4005),
    "n5_credit": (5, 4, "credit", 5005),
}


# CDF TABLES

def normalize_frequencies(shape):
    """Scale positive weights to 16 frequencies of at least 1 that sum to 65536."""
    total = sum(shape)
    frequencies = [max(1, int(65536 * weight / total)) for weight in shape]
    largest = frequencies.index(max(frequencies))
    frequencies[largest] += 65536 - sum(frequencies)
    return frequencies


def cdf_from_frequencies(frequencies):
    row = [0]
    for frequency in frequencies[:15]:
        row.append(row[-1] + frequency)
    return row


def random_cdf(rng):
    rows = []
    for q in range(64):
        sharpness = rng.uniform(0.3, 4.0)
        shape = [rng.random() ** sharpness + 1e-4 for symbol in range(16)]
        rows.append(cdf_from_frequencies(normalize_frequencies(shape)))
    return rows


def skewed_cdf(rng):
    rows = []
    for q in range(64):
        if q % 8 == 7:
            frequencies = [4096] * 16
        elif q % 8 == 3:
            # Single-symbol rows leave every other symbol a frequency of 1.
            frequencies = [1] * 16
            frequencies[rng.choice([0, 8, 8, 15])] = 65536 - 15
        else:
            spread = 0.1 + 1.6 * q / 63
            mode = 8 if q % 4 else rng.randrange(16)
            shape = [math.exp(-abs(symbol - mode) / spread) for symbol in range(16)]
            frequencies = normalize_frequencies(shape)
        rows.append(cdf_from_frequencies(frequencies))
    return rows


# WEIGHTS

def random_weights(rng):
    rows = []
    for row_index in range(256):
        scale_weights = [rng.randint(40, 90), rng.randint(-30, 30),
                         rng.randint(-30, 30), rng.randint(-30, 30)]
        scale_weights += [rng.randint(-20, 20) for neighbor in range(4)]
        mean_weights = [rng.randint(-16, 16), rng.randint(24, 72),
                        rng.randint(-40, 40), rng.randint(-24, 24)]
        mean_weights += [rng.randint(8, 40) for neighbor in range(4)]
        if row_index % 61 == 5:
            scale_weights[rng.randrange(8)] = -128
            mean_weights[rng.randrange(8)] = 127
        rows.append((scale_weights, mean_weights))
    return rows


# TILE INPUTS

def clamp8(value):
    return model.clamp(value, -128, 127)


def random_features(rng):
    features = [[None] * 64 for raster in range(64)]
    for channel in range(64):
        base = rng.randint(-56, 56)
        row_slope = rng.randint(-6, 6)
        column_slope = rng.randint(-6, 6)
        for raster in range(64):
            row, column = divmod(raster, 8)
            f0 = clamp8(base + row_slope * (row - 4) + column_slope * (column - 4) + rng.randint(-10, 10))
            f1 = clamp8(f0 // 2 + rng.randint(-32, 32))
            if rng.randrange(256) == 0:
                f1 = rng.choice([-128, 127])
            features[raster][channel] = (f0, f1)
    return features


def random_hyperprior(rng, features):
    levels = [rng.randint(-100, 100) for channel in range(64)]
    hyperprior = []
    for site in model.SITES:
        h0 = clamp8(levels[site.channel] + rng.randint(-20, 20))
        h1 = clamp8(features[site.raster][site.channel][0] + rng.randint(-24, 24))
        if rng.randrange(512) == 0:
            h0 = rng.choice([-128, 127])
        hyperprior.append((h0, h1))
    return hyperprior


# MALFORMED SEGMENTS

def truncate(segment, beats):
    return segment[:max(4, len(segment) - 4 * beats)]


def lengthen(segment, beats, rng):
    return segment + [rng.randrange(1, 65536) for word in range(4 * beats)]


def flip_bit(segment, position, bit):
    damaged = list(segment)
    damaged[position] ^= 1 << bit
    return damaged


def state_only_flip(segment, decode):
    """Flip a bit of lane 1's initial state, preferring one that upsets only the final state."""
    candidates = [(3, bit) for bit in range(16)] + [(2, bit) for bit in range(16)]
    for position, bit in candidates:
        damaged = flip_bit(segment, position, bit)
        if decode(damaged).flags == model.FLAG_STATE:
            return damaged
    return flip_bit(segment, 3, 0)


def malform(tile, segment, lanes, rng, decode):
    if tile == 1:
        return truncate(segment, 2)
    if tile == 2:
        return lengthen(segment, 2, rng)
    if tile == 3:
        return state_only_flip(segment, decode)
    if tile == 4:
        middle = 2 * lanes + (len(segment) - 2 * lanes) // 2
        return flip_bit(segment, middle, 5)
    if tile == 5:
        return segment[:4]
    if tile == 7:
        return lengthen(segment, 1, rng)
    return segment


# CREDIT SEGMENTS

def credit_shaped(tile, tiles, lanes, segment, result):
    """Every segment but the last ends on three padding words, and every segment but the
    first reads a word at the first symbol of each lane."""
    if tile + 1 < tiles and len(segment) - result.words_read != 3:
        return False
    if tile > 0 and not all(record.word_used for record in result.trace[:lanes]):
        return False
    return True


# CASE FILES

def write_hex(path, seed, width, values):
    with open(path, "w") as handle:
        handle.write("// Generated by model/gen_cases.py from seed %d; do not edit.\n" % seed)
        for value in values:
            handle.write("%0*x\n" % (width, value))


def generate_case(name):
    lanes, tiles, kind, seed = CASES[name]
    rng = random.Random(seed)
    cdf = skewed_cdf(rng) if kind == "skewed" else random_cdf(rng)
    weights = random_weights(rng)

    feature_lines = []
    hyperprior_lines = []
    bitstream_lines = []
    latent_words = []
    tile_flags = []
    trace_lines = []
    for tile in range(tiles):
        features = random_features(rng)
        hyperprior = random_hyperprior(rng, features)

        def decode(words):
            return model.decode_tile(words, lanes, weights, cdf, features, hyperprior)

        rare_head = lanes if kind == "credit" and tile > 0 else 0
        symbols, targets = model.draw_tile(weights, cdf, features, hyperprior, rng, rare_head)
        segment = model.rans_encode(symbols, cdf, lanes)
        clean = decode(segment)

        # Redraw the last malformed tile until its segment has no padding, so that one extra
        # beat leaves exactly four words unread, the smallest long segment.
        while kind == "malformed" and tile == 7 and clean.words_read != len(segment):
            symbols, targets = model.draw_tile(weights, cdf, features, hyperprior, rng)
            segment = model.rans_encode(symbols, cdf, lanes)
            clean = decode(segment)

        # Redraw credit tiles until the padding of one segment is still in the FIFO when the
        # next one needs more words than its first line holds.
        while kind == "credit" and not credit_shaped(tile, tiles, lanes, segment, clean):
            symbols, targets = model.draw_tile(weights, cdf, features, hyperprior, rng, rare_head)
            segment = model.rans_encode(symbols, cdf, lanes)
            clean = decode(segment)

        if clean.flags or clean.latents != targets:
            raise RuntimeError("%s tile %d does not decode to its targets" % (name, tile))
        if kind == "malformed":
            segment = malform(tile, segment, lanes, rng, decode)
        result = decode(segment)

        # tile output
        feature_lines += model.feature_beats(features)
        hyperprior_lines += model.hyperprior_beats(hyperprior)
        beats = model.segment_beats(segment)
        for index, beat in enumerate(beats):
            last = index == len(beats) - 1
            bitstream_lines.append(beat | (int(last) << 64))
        latent_words += model.output_words(result.latents)
        tile_flags.append(result.flags)
        trace_lines += [model.trace_value(record) for record in result.trace]

    meta = [lanes, tiles, len(bitstream_lines),
            sum(1 for flag in tile_flags if flag & model.FLAG_TRUNCATED),
            sum(1 for flag in tile_flags if flag & model.FLAG_LONG),
            sum(1 for flag in tile_flags if flag & model.FLAG_STATE)]

    directory = os.path.join(CASES_ROOT, name)
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "meta.hex"), seed, 8, meta)
    write_hex(os.path.join(directory, "weights.hex"), seed, 32, [model.weight_row_value(row) for row in weights])
    write_hex(os.path.join(directory, "cdf.hex"), seed, 64, [model.cdf_row_value(row) for row in cdf])
    write_hex(os.path.join(directory, "ft.hex"), seed, 32, feature_lines)
    write_hex(os.path.join(directory, "hp.hex"), seed, 16, hyperprior_lines)
    write_hex(os.path.join(directory, "bs.hex"), seed, 17, bitstream_lines)
    write_hex(os.path.join(directory, "lat.hex"), seed, 16, latent_words)
    write_hex(os.path.join(directory, "tiles.hex"), seed, 2, tile_flags)
    write_hex(os.path.join(directory, "trace.hex"), seed, 40, trace_lines)
    print("%s: %d tiles, %d beats, flags %s" % (name, tiles, len(bitstream_lines), tile_flags))


if __name__ == "__main__":
    for case_name in sys.argv[1:] or list(CASES):
        generate_case(case_name)
