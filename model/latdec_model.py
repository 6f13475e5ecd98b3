import os
import sys
from collections import namedtuple

RANS_LOW = 1 << 16
STATE_MASK = (1 << 32) - 1
SYMBOLS_PER_PASS = 1024
SYMBOLS_PER_TILE = 4096
FEATURE_BEATS = 512
HYPERPRIOR_BEATS = 1024
LATENT_WORDS = 512

FLAG_TRUNCATED = 1
FLAG_LONG = 2
FLAG_STATE = 4

Site = namedtuple("Site", "group k channel index raster neighbors")
TraceRecord = namedtuple("TraceRecord", "lane inputs q mu symbol word_used latent word state")
TileResult = namedtuple("TileResult", "latents flags trace words_read")
CaseResult = namedtuple("CaseResult", "lanes words flags trace beats")


def clamp(value, low, high):
    return max(low, min(high, value))


def signed8(byte):
    return byte - 256 if byte >= 128 else byte


# TILE GEOMETRY

def group_position(group, index):
    row = 2 * (index // 4) + (1 if group in (1, 3) else 0)
    column = 2 * (index % 4) + (1 if group in (1, 2) else 0)
    return row, column


def neighbor_rasters(group, row, column):
    if group == 0:
        return (-1, -1, -1, -1)
    if group == 1:
        offsets = ((-1, -1), (-1, 1), (1, -1), (1, 1))
    else:
        offsets = ((0, -1), (0, 1), (-1, 0), (1, 0))
    rasters = []
    for row_step, column_step in offsets:
        neighbor_row = row + row_step
        neighbor_column = column + column_step
        if 0 <= neighbor_row < 8 and 0 <= neighbor_column < 8:
            rasters.append(8 * neighbor_row + neighbor_column)
        else:
            rasters.append(-1)
    return tuple(rasters)


def build_sites():
    sites = []
    for group in range(4):
        for k in range(SYMBOLS_PER_PASS):
            pair = k // 128
            channel = (k // 2) % 64
            index = 2 * pair + k % 2
            row, column = group_position(group, index)
            neighbors = neighbor_rasters(group, row, column)
            sites.append(Site(group, k, channel, index, 8 * row + column, neighbors))
    return sites


SITES = build_sites()


def lane_of(symbol_index, lanes):
    return (symbol_index % SYMBOLS_PER_PASS) % lanes


# PARAMETER ESTIMATION

def symbol_inputs(symbol_index, features, hyperprior, latents):
    site = SITES[symbol_index]
    h0, h1 = hyperprior[symbol_index]
    f0, f1 = features[site.raster][site.channel]
    neighbors = [latents[raster][site.channel] if raster >= 0 else 0 for raster in site.neighbors]
    return [h0, h1, f0, f1] + neighbors


def estimate(weight_row, inputs):
    scale_weights, mean_weights = weight_row
    scale_sum = sum(weight * value for weight, value in zip(scale_weights, inputs))
    mean_sum = sum(weight * value for weight, value in zip(mean_weights, inputs))
    q = clamp((scale_sum >> 8) + 32, 0, 63)
    mu = clamp((mean_sum + 64) >> 7, -128, 127)
    return q, mu


def weight_row_of(weights, symbol_index):
    site = SITES[symbol_index]
    return weights[64 * site.group + site.channel]


# CDF LOOKUP

def symbol_of_slot(cdf_row, slot):
    return sum(1 for entry in cdf_row[1:16] if entry <= slot)


def symbol_range(cdf_row, symbol):
    start = 0 if symbol == 0 else cdf_row[symbol]
    end = cdf_row[symbol + 1] if symbol < 15 else 0
    return start, (end - start) % 65536


# DECODER

def rans_symbol(state, cdf_row):
    slot = state % 65536
    symbol = symbol_of_slot(cdf_row, slot)
    start, frequency = symbol_range(cdf_row, symbol)
    return symbol, (frequency * (state >> 16) + slot - start) & STATE_MASK


class SegmentReader:
    def __init__(self, segment):
        self.segment = segment
        self.position = 0
        self.truncated = False

    def read(self):
        if self.position < len(self.segment):
            word = self.segment[self.position]
        else:
            word = 0
            self.truncated = True
        self.position += 1
        return word

    def unread(self):
        return max(0, len(self.segment) - self.position)


def decode_tile(segment, lanes, weights, cdf, features, hyperprior):
    reader = SegmentReader(segment)
    states = []
    for lane in range(lanes):
        high = reader.read()
        low = reader.read()
        states.append((high << 16) | low)

    latents = [[0] * 64 for raster in range(64)]
    trace = []
    for symbol_index in range(SYMBOLS_PER_TILE):
        site = SITES[symbol_index]
        lane = lane_of(symbol_index, lanes)
        inputs = symbol_inputs(symbol_index, features, hyperprior, latents)
        q, mu = estimate(weight_row_of(weights, symbol_index), inputs)

        symbol, state = rans_symbol(states[lane], cdf[q])
        word_used = 0
        word = 0
        if state < RANS_LOW:
            word = reader.read()
            word_used = 1
            state = ((state << 16) | word) & STATE_MASK
        states[lane] = state

        latent = clamp(mu + symbol - 8, -128, 127)
        latents[site.raster][site.channel] = latent
        trace.append(TraceRecord(lane, inputs, q, mu, symbol, word_used, latent, word, state))

    # tile end checks
    flags = 0
    if reader.truncated:
        flags |= FLAG_TRUNCATED
    if reader.unread() >= 4:
        flags |= FLAG_LONG
    if any(state != RANS_LOW for state in states):
        flags |= FLAG_STATE
    return TileResult(latents, flags, trace, min(reader.position, len(segment)))


# ENCODER

def rarest_symbol(cdf_row):
    return min(range(16), key=lambda symbol: symbol_range(cdf_row, symbol)[1])


def draw_tile(weights, cdf, features, hyperprior, rng, rare_head=0):
    """Choose each symbol from its own context's CDF row, in decode order.

    The first rare_head symbols take the least frequent symbol of their row instead,
    so that the decoder usually reads a word right after each of them.
    """
    latents = [[0] * 64 for raster in range(64)]
    symbols = []
    for symbol_index in range(SYMBOLS_PER_TILE):
        site = SITES[symbol_index]
        inputs = symbol_inputs(symbol_index, features, hyperprior, latents)
        q, mu = estimate(weight_row_of(weights, symbol_index), inputs)
        if symbol_index < rare_head:
            symbol = rarest_symbol(cdf[q])
        else:
            symbol = symbol_of_slot(cdf[q], rng.randrange(65536))
        latents[site.raster][site.channel] = clamp(mu + symbol - 8, -128, 127)
        symbols.append((q, symbol))
    return symbols, latents


def rans_encode(symbols, cdf, lanes):
    states = [RANS_LOW] * lanes
    words = []
    for symbol_index in reversed(range(len(symbols))):
        q, symbol = symbols[symbol_index]
        lane = lane_of(symbol_index, lanes)
        start, frequency = symbol_range(cdf[q], symbol)
        state = states[lane]
        if state >= frequency << 16:
            words.append(state & 0xFFFF)
            state >>= 16
        states[lane] = ((state // frequency) << 16) + state % frequency + start

    # segment layout
    words.reverse()
    segment = []
    for state in states:
        segment += [state >> 16, state & 0xFFFF]
    segment += words
    segment += [0] * (-len(segment) % 4)
    return segment


# BEAT AND ROW FORMATS

def segment_beats(segment):
    beats = []
    for first in range(0, len(segment), 4):
        beat = 0
        for lane_word, word in enumerate(segment[first:first + 4]):
            beat |= word << (16 * lane_word)
        beats.append(beat)
    return beats


def beat_words(beat):
    return [(beat >> (16 * position)) & 0xFFFF for position in range(4)]


def pack_bytes(values):
    packed = 0
    for position, value in enumerate(values):
        packed |= (value & 0xFF) << (8 * position)
    return packed


def unpack_bytes(packed, count):
    return [signed8((packed >> (8 * position)) & 0xFF) for position in range(count)]


def weight_row_value(weight_row):
    scale_weights, mean_weights = weight_row
    return pack_bytes(list(scale_weights) + list(mean_weights))


def weight_row_from_value(value):
    values = unpack_bytes(value, 16)
    return values[:8], values[8:]


def cdf_row_value(cdf_row):
    value = 0
    for entry_index, entry in enumerate(cdf_row):
        value |= entry << (16 * entry_index)
    return value


def cdf_row_from_value(value):
    return [(value >> (16 * entry_index)) & 0xFFFF for entry_index in range(16)]


def feature_beats(features):
    beats = []
    for beat_index in range(FEATURE_BEATS):
        raster = beat_index // 8
        first_channel = 8 * (beat_index % 8)
        pairs = []
        for channel in range(first_channel, first_channel + 8):
            pairs += list(features[raster][channel])
        beats.append(pack_bytes(pairs))
    return beats


def features_from_beats(beats):
    features = [[None] * 64 for raster in range(64)]
    for beat_index, beat in enumerate(beats):
        raster = beat_index // 8
        first_channel = 8 * (beat_index % 8)
        values = unpack_bytes(beat, 16)
        for offset in range(8):
            features[raster][first_channel + offset] = (values[2 * offset], values[2 * offset + 1])
    return features


def hyperprior_beats(hyperprior):
    beats = []
    for beat_index in range(HYPERPRIOR_BEATS):
        pairs = []
        for symbol_index in range(4 * beat_index, 4 * beat_index + 4):
            pairs += list(hyperprior[symbol_index])
        beats.append(pack_bytes(pairs))
    return beats


def hyperprior_from_beats(beats):
    hyperprior = []
    for beat in beats:
        values = unpack_bytes(beat, 8)
        for offset in range(4):
            hyperprior.append((values[2 * offset], values[2 * offset + 1]))
    return hyperprior


def output_words(latents):
    words = []
    for group in range(4):
        for index in range(16):
            row, column = group_position(group, index)
            raster = 8 * row + column
            for block in range(8):
                words.append(pack_bytes(latents[raster][8 * block:8 * block + 8]))
    return words


def trace_value(record):
    value = record.lane << 152
    value |= pack_bytes(record.inputs) << 88
    value |= record.q << 82
    value |= (record.mu & 0xFF) << 72
    value |= record.symbol << 68
    value |= record.word_used << 64
    value |= (record.latent & 0xFF) << 56
    value |= record.word << 40
    value |= record.state << 8
    return value


# CASE DIRECTORIES

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    return values


def split_segments(bitstream_lines):
    segments = []
    current = []
    for line in bitstream_lines:
        current += beat_words(line & ((1 << 64) - 1))
        if line >> 64:
            segments.append(current)
            current = []
    if current:
        segments.append(current)
    return segments


def decode_case(directory):
    """Decode a case from its inputs alone: LANES, tables, features, hyperprior and bitstream."""
    lanes = read_hex(os.path.join(directory, "meta.hex"))[0]
    weights = [weight_row_from_value(value) for value in read_hex(os.path.join(directory, "weights.hex"))]
    cdf = [cdf_row_from_value(value) for value in read_hex(os.path.join(directory, "cdf.hex"))]
    feature_lines = read_hex(os.path.join(directory, "ft.hex"))
    hyperprior_lines = read_hex(os.path.join(directory, "hp.hex"))
    bitstream_lines = read_hex(os.path.join(directory, "bs.hex"))
    segments = split_segments(bitstream_lines)

    tiles = len(feature_lines) // FEATURE_BEATS
    if len(segments) != tiles or len(hyperprior_lines) != tiles * HYPERPRIOR_BEATS:
        raise ValueError("%s: %d tiles of features, %d segments, %d hyperprior beats"
                         % (directory, tiles, len(segments), len(hyperprior_lines)))

    words = []
    flags = []
    trace = []
    for tile in range(tiles):
        features = features_from_beats(feature_lines[FEATURE_BEATS * tile:FEATURE_BEATS * (tile + 1)])
        hyperprior = hyperprior_from_beats(
            hyperprior_lines[HYPERPRIOR_BEATS * tile:HYPERPRIOR_BEATS * (tile + 1)])
        result = decode_tile(segments[tile], lanes, weights, cdf, features, hyperprior)
        words += output_words(result.latents)
        flags.append(result.flags)
        trace += [trace_value(record) for record in result.trace]
    return CaseResult(lanes, words, flags, trace, len(bitstream_lines))


def check_case(directory):
    """Return a list of differences between the decoded case and its expected files."""
    result = decode_case(directory)
    expected_meta = read_hex(os.path.join(directory, "meta.hex"))
    decoded_meta = [result.lanes, len(result.flags), result.beats,
                    sum(1 for flag in result.flags if flag & FLAG_TRUNCATED),
                    sum(1 for flag in result.flags if flag & FLAG_LONG),
                    sum(1 for flag in result.flags if flag & FLAG_STATE)]
    problems = []
    comparisons = [("meta.hex", expected_meta, decoded_meta),
                   ("tiles.hex", read_hex(os.path.join(directory, "tiles.hex")), result.flags),
                   ("lat.hex", read_hex(os.path.join(directory, "lat.hex")), result.words),
                   ("trace.hex", read_hex(os.path.join(directory, "trace.hex")), result.trace)]
    for name, expected, decoded in comparisons:
        if len(expected) != len(decoded):
            problems.append("%s: %d values expected, %d decoded" % (name, len(expected), len(decoded)))
            continue
        for line, (want, got) in enumerate(zip(expected, decoded)):
            if want != got:
                problems.append("%s value %d: expected %x, decoded %x" % (name, line, want, got))
                break
    return problems


def main(directories):
    failed = 0
    for directory in directories:
        problems = check_case(directory)
        print("%s: %s" % (directory, "agrees" if not problems else "DIFFERS"))
        for problem in problems:
            print("  " + problem)
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
