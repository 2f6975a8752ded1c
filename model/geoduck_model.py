# ==========================================================================
# geoduck_model.py
# Bit-exact reference model of the residual engine
# ==========================================================================

from dataclasses import dataclass, field

import numpy as np

# Tile geometry
TILE_SIZE = 32
BLOCK_SIZE = 4
CORE_BLOCKS = 8
TILE_BLOCKS = 9
SOURCE_BEATS = 2 * TILE_BLOCKS * TILE_BLOCKS
BASE_BEATS = TILE_BLOCKS * TILE_BLOCKS

# Value ranges
SAMPLE_MAX = 1023
DEQUANTIZED_MAX = 32767
TEMPORAL_MIN = -16384
TEMPORAL_MAX = 16383

# Plane kinds on source_tuser
LUMA = 0
CB = 1
CR = 2


@dataclass
class Settings:
    l1_recip: int = 0x1000
    l1_round: int = 0x4000
    l1_step: int = 16
    l2_recip: int = 0x1000
    l2_round: int = 0x4000
    l2_step: int = 16
    force_refresh: bool = False


@dataclass
class Plane:
    kind: int
    width: int
    height: int
    source: np.ndarray
    base: np.ndarray
    temporal: np.ndarray
    settings: Settings

    # Samples beyond the picture, and lane bits 15 to 10 when upper_bits is set,
    # are sent as random values drawn from filler_seed
    filler_seed: int = 0
    upper_bits: bool = False


@dataclass
class Beat:
    lanes: list
    last: bool = False
    user: int = 0
    refresh: bool = False


@dataclass
class Tile:
    plane: int
    row: int
    column: int
    first: bool
    coded_rows: int
    refresh: bool
    intra_cost: int
    temporal_cost: int


@dataclass
class Streams:
    source: list = field(default_factory=list)
    base: list = field(default_factory=list)
    temporal_in: list = field(default_factory=list)
    l1: list = field(default_factory=list)
    l2: list = field(default_factory=list)
    temporal_out: list = field(default_factory=list)
    tiles: list = field(default_factory=list)

    def extend(self, other):
        self.source += other.source
        self.base += other.base
        self.temporal_in += other.temporal_in
        self.l1 += other.l1
        self.l2 += other.l2
        self.temporal_out += other.temporal_out
        self.tiles += other.tiles


@dataclass
class PlaneResult:
    streams: Streams
    l1_levels: np.ndarray
    reconstruction: np.ndarray
    prediction: np.ndarray
    intra: np.ndarray
    l2_levels: np.ndarray
    temporal_out: np.ndarray


# --------------------------------------------------------------------------
# Arithmetic
# --------------------------------------------------------------------------

def clamp(value, low, high):
    return max(low, min(high, value))


def sign(value):
    return (value > 0) - (value < 0)


def quantize(value, recip, rounding):
    return sign(value) * ((abs(value) * recip + rounding) >> 16)


def dequantize(level, step):
    return sign(level) * min(abs(level) * step, DEQUANTIZED_MAX)


def forward_transform(a, b, c, d):
    return [a + b + c + d,
            a - b + c - d,
            a + b - c - d,
            a - b - c + d]


def inverse_transform(A, H, V, D):
    return [(A + H + V + D) >> 2,
            (A - H + V - D) >> 2,
            (A + H - V - D) >> 2,
            (A - H - V + D) >> 2]


def downsample(block):
    return [[(block[2 * y][2 * x] + block[2 * y][2 * x + 1]
              + block[2 * y + 1][2 * x] + block[2 * y + 1][2 * x + 1] + 2) >> 2
             for x in range(2)]
            for y in range(2)]


# --------------------------------------------------------------------------
# L-1 stage
# --------------------------------------------------------------------------

def code_l1_block(source_block, base_block, settings):
    down = downsample(source_block)
    residual = [[down[y][x] - base_block[y][x] for x in range(2)] for y in range(2)]

    coefficients = forward_transform(residual[0][0], residual[0][1],
                                     residual[1][0], residual[1][1])
    levels = [quantize(value, settings.l1_recip, settings.l1_round) for value in coefficients]
    dequantized = [dequantize(level, settings.l1_step) for level in levels]
    restored = inverse_transform(*dequantized)

    reconstruction = [[clamp(base_block[y][x] + restored[2 * y + x], 0, SAMPLE_MAX)
                       for x in range(2)]
                      for y in range(2)]
    return levels, reconstruction


def reconstruct_plane(plane):
    block_rows = plane.height // BLOCK_SIZE
    block_columns = plane.width // BLOCK_SIZE
    levels = np.zeros((block_rows, block_columns, 4), dtype=np.int64)
    reconstruction = np.zeros((plane.height // 2, plane.width // 2), dtype=np.int64)

    for by in range(block_rows):
        for bx in range(block_columns):
            source_block = [[int(plane.source[4 * by + y, 4 * bx + x]) for x in range(4)]
                            for y in range(4)]
            base_block = [[int(plane.base[2 * by + y, 2 * bx + x]) for x in range(2)]
                          for y in range(2)]
            block_levels, block_reconstruction = code_l1_block(source_block, base_block,
                                                               plane.settings)
            levels[by, bx] = block_levels
            for y in range(2):
                for x in range(2):
                    reconstruction[2 * by + y, 2 * bx + x] = block_reconstruction[y][x]

    return levels, reconstruction


# --------------------------------------------------------------------------
# Upsampler
# --------------------------------------------------------------------------

def upsample_plane(picture):
    rows, columns = picture.shape
    values = picture.tolist()

    def extended(y, x):
        return values[clamp(y, 0, rows - 1)][clamp(x, 0, columns - 1)]

    # Horizontal pass, two rows beyond each picture edge
    horizontal = {}
    for y in range(-2, rows + 2):
        for x in range(columns):
            horizontal[y, 2 * x] = (-extended(y, x - 2) + 5 * extended(y, x - 1)
                                    + 13 * extended(y, x) - extended(y, x + 1))
            horizontal[y, 2 * x + 1] = (-extended(y, x - 1) + 13 * extended(y, x)
                                        + 5 * extended(y, x + 1) - extended(y, x + 2))

    # Vertical pass
    up = np.zeros((2 * rows, 2 * columns), dtype=np.int64)
    for y in range(rows):
        for X in range(2 * columns):
            even = (-horizontal[y - 2, X] + 5 * horizontal[y - 1, X]
                    + 13 * horizontal[y, X] - horizontal[y + 1, X])
            odd = (-horizontal[y - 1, X] + 13 * horizontal[y, X]
                   + 5 * horizontal[y + 1, X] - horizontal[y + 2, X])
            up[2 * y, X] = (even + 128) >> 8
            up[2 * y + 1, X] = (odd + 128) >> 8

    return up


def predicted_average(up, picture):
    rows, columns = picture.shape
    prediction = np.zeros((2 * rows, 2 * columns), dtype=np.int64)

    for y in range(rows):
        for x in range(columns):
            four = [int(up[2 * y + q, 2 * x + p]) for q in range(2) for p in range(2)]
            mean = (sum(four) + 2) >> 2
            correction = int(picture[y, x]) - mean
            for q in range(2):
                for p in range(2):
                    prediction[2 * y + q, 2 * x + p] = clamp(four[2 * q + p] + correction,
                                                             0, SAMPLE_MAX)

    return prediction


def predict_plane(reconstruction):
    return predicted_average(upsample_plane(reconstruction), reconstruction)


# --------------------------------------------------------------------------
# L-2 stage
# --------------------------------------------------------------------------

def intra_candidates(source, prediction):
    rows, columns = source.shape
    candidates = np.zeros((rows // 2, columns // 2, 4), dtype=np.int64)

    for gy in range(rows // 2):
        for gx in range(columns // 2):
            residual = [int(source[2 * gy + q, 2 * gx + p]) - int(prediction[2 * gy + q, 2 * gx + p])
                        for q in range(2) for p in range(2)]
            candidates[gy, gx] = forward_transform(*residual)

    return candidates


def clamp_temporal(value):
    return clamp(value, TEMPORAL_MIN, TEMPORAL_MAX)


def coded_rows(plane, tile_row):
    remaining = (plane.height - TILE_SIZE * tile_row) // BLOCK_SIZE
    return min(remaining, CORE_BLOCKS)


# Left and right 2x2 groups of each coefficient beat of a tile
def coded_groups(tile_row, tile_column, rows):
    beats = []
    for i in range(rows):
        for j in range(CORE_BLOCKS):
            for q in range(2):
                gy = 16 * tile_row + 2 * i + q
                gx = 16 * tile_column + 2 * j
                beats.append([(gy, gx), (gy, gx + 1)])
    return beats


def decide_tile(groups, intra, temporal, force_refresh):
    intra_cost = 0
    temporal_cost = 0
    for gy, gx in groups:
        for k in range(4):
            candidate = int(intra[gy, gx, k])
            previous = clamp_temporal(int(temporal[gy, gx, k]))
            intra_cost += abs(candidate)
            temporal_cost += abs(candidate - previous)

    refresh = force_refresh or intra_cost < temporal_cost
    return refresh, intra_cost, temporal_cost


def update_temporal(candidate, previous, refresh, settings):
    chosen = candidate if refresh else candidate - previous
    level = quantize(chosen, settings.l2_recip, settings.l2_round)
    restored = dequantize(level, settings.l2_step)
    if refresh:
        updated = restored
    else:
        updated = clamp_temporal(previous + restored)
    return level, updated


# --------------------------------------------------------------------------
# Input beats
# --------------------------------------------------------------------------

def sent_picture(picture, rows, columns, rng, upper_bits):
    sent = rng.integers(0, SAMPLE_MAX + 1, size=(rows, columns))
    sent[:picture.shape[0], :picture.shape[1]] = picture
    if upper_bits:
        sent = sent + (rng.integers(0, 64, size=(rows, columns)) << 10)
    return sent


def source_tile_beats(sent, tile_row, tile_column, user):
    beats = []
    for I in range(TILE_BLOCKS):
        for J in range(TILE_BLOCKS):
            top = TILE_SIZE * tile_row + BLOCK_SIZE * I
            left = TILE_SIZE * tile_column + BLOCK_SIZE * J
            for half in range(2):
                lanes = [int(sent[top + 2 * half + n // 4, left + n % 4]) for n in range(8)]
                beats.append(Beat(lanes, user=user & 0x6))
    beats[0].user = user
    beats[-1].last = True
    return beats


def base_tile_beats(sent, tile_row, tile_column):
    beats = []
    for I in range(TILE_BLOCKS):
        for J in range(TILE_BLOCKS):
            top = 16 * tile_row + 2 * I
            left = 16 * tile_column + 2 * J
            lanes = [int(sent[top + n // 2, left + n % 2]) for n in range(4)]
            beats.append(Beat(lanes))
    beats[-1].last = True
    return beats


def coefficient_beats(values, groups, refresh=False):
    beats = []
    for left, right in groups:
        lanes = [int(v) for v in values[left]] + [int(v) for v in values[right]]
        beats.append(Beat(lanes, refresh=refresh))
    beats[-1].last = True
    return beats


def l1_tile_beats(levels, tile_row, tile_column, rows):
    beats = []
    for i in range(rows):
        for j in range(CORE_BLOCKS):
            lanes = [int(v) for v in levels[8 * tile_row + i, 8 * tile_column + j]]
            beats.append(Beat(lanes))
    beats[-1].last = True
    return beats


# --------------------------------------------------------------------------
# Engine
# --------------------------------------------------------------------------

def check_plane(plane):
    assert plane.width % TILE_SIZE == 0 and TILE_SIZE <= plane.width <= 7680
    assert plane.height % BLOCK_SIZE == 0 and BLOCK_SIZE <= plane.height <= 8188
    assert plane.source.shape == (plane.height, plane.width)
    assert plane.base.shape == (plane.height // 2, plane.width // 2)
    assert plane.temporal.shape == (plane.height // 2, plane.width // 2, 4)
    assert plane.source.min() >= 0 and plane.source.max() <= SAMPLE_MAX
    assert plane.base.min() >= 0 and plane.base.max() <= SAMPLE_MAX
    assert plane.temporal.min() >= -32768 and plane.temporal.max() <= 32767


def code_plane(plane, index):
    check_plane(plane)
    settings = plane.settings
    tile_rows = -(-plane.height // TILE_SIZE)
    tile_columns = plane.width // TILE_SIZE

    # Whole-plane L-1 reconstruction, prediction and intra candidates
    l1_levels, reconstruction = reconstruct_plane(plane)
    prediction = predict_plane(reconstruction)
    intra = intra_candidates(plane.source, prediction)

    l2_levels = np.zeros_like(intra)
    temporal_out = np.zeros_like(intra)

    rng = np.random.default_rng(plane.filler_seed)
    sent_source = sent_picture(plane.source, TILE_SIZE * tile_rows + BLOCK_SIZE,
                               plane.width + BLOCK_SIZE, rng, plane.upper_bits)
    sent_base = sent_picture(plane.base, 16 * tile_rows + 2, plane.width // 2 + 2,
                             rng, plane.upper_bits)

    streams = Streams()
    for r in range(tile_rows):
        for c in range(tile_columns):
            first = r == 0 and c == 0
            rows = coded_rows(plane, r)
            user = (plane.kind << 1) | int(first)

            streams.source += source_tile_beats(sent_source, r, c, user)
            streams.base += base_tile_beats(sent_base, r, c)

            beat_groups = coded_groups(r, c, rows)
            groups = [group for pair in beat_groups for group in pair]
            refresh, intra_cost, temporal_cost = decide_tile(groups, intra, plane.temporal,
                                                             settings.force_refresh)
            for gy, gx in groups:
                for k in range(4):
                    previous = clamp_temporal(int(plane.temporal[gy, gx, k]))
                    level, updated = update_temporal(int(intra[gy, gx, k]), previous,
                                                     refresh, settings)
                    l2_levels[gy, gx, k] = level
                    temporal_out[gy, gx, k] = updated

            streams.temporal_in += coefficient_beats(plane.temporal, beat_groups)
            streams.l1 += l1_tile_beats(l1_levels, r, c, rows)
            streams.l2 += coefficient_beats(l2_levels, beat_groups, refresh)
            streams.temporal_out += coefficient_beats(temporal_out, beat_groups)
            streams.tiles.append(Tile(index, r, c, first, rows, refresh,
                                      intra_cost, temporal_cost))

    return PlaneResult(streams, l1_levels, reconstruction, prediction, intra,
                       l2_levels, temporal_out)


# After rst_n every input stream restarts at the first tile of a plane, here
# planes[first], and nothing staged before the reset reaches an output
def run_engine(planes, first=0):
    streams = Streams()
    results = []
    for index in range(first, len(planes)):
        result = code_plane(planes[index], index)
        streams.extend(result.streams)
        results.append(result)
    return streams, results
