"""Bit-exact reference model of the Softshell-DCE depth completion engine.

The model works at two levels. The pixel level applies the diffusion
arithmetic exactly as the RTL does. The stream level takes input beats
(pixel pairs, tile starts, configuration words) and returns the output
beats, including framing recovery and per-tile configuration snapshots.
"""

TILE_WIDTH = 64
TILE_HEIGHT = 32
HALO = 4
WORDS_PER_ROW = TILE_WIDTH // 2
BEATS_PER_TILE = TILE_WIDTH * TILE_HEIGHT // 2
INTERIOR_ROWS = range(HALO, TILE_HEIGHT - HALO)
INTERIOR_WORDS = range(HALO // 2, WORDS_PER_ROW - HALO // 2)
OUT_BEATS_PER_TILE = len(INTERIOR_ROWS) * len(INTERIOR_WORDS)
PASSES = 4
LATENCY = 19

DEPTH_MAX = (1 << 20) - 1
CONF_MAX = (1 << 12) - 1

KIND_PIXELS = 0
KIND_TILE_START = 1
KIND_CONFIG = 2

# configuration registers
DEFAULT_TABLE = [255 - 8 * i for i in range(32)]
DEFAULT_RATIO = 26
DEFAULT_SHIFT = 2


class Config:
    def __init__(self, table=None, ratio=DEFAULT_RATIO, shift=DEFAULT_SHIFT):
        self.table = list(DEFAULT_TABLE if table is None else table)
        self.ratio = ratio
        self.shift = shift

    def copy(self):
        return Config(self.table, self.ratio, self.shift)

    def write(self, address, data):
        if address < 4:
            for j in range(8):
                self.table[8 * address + j] = (data >> (8 * j)) & 0xFF
        elif address == 4:
            self.ratio = data & 0xFF
            self.shift = (data >> 8) & 0xF


# pixel fields
def pack_pixel(y, cb, cr, depth, conf):
    return y | (cb << 10) | (cr << 20) | (depth << 30) | (conf << 50)


def unpack_pixel(value):
    return ((value & 0x3FF), (value >> 10) & 0x3FF, (value >> 20) & 0x3FF,
            (value >> 30) & 0xFFFFF, (value >> 50) & 0xFFF)


def config_beat(address, data):
    return (KIND_CONFIG << 124) | (address << 120) | (data & ((1 << 64) - 1))


def table_beats(table):
    beats = []
    for address in range(4):
        data = 0
        for j in range(8):
            data |= (table[8 * address + j] & 0xFF) << (8 * j)
        beats.append(config_beat(address, data))
    return beats


def control_beat(ratio, shift):
    return config_beat(4, (ratio & 0xFF) | ((shift & 0xF) << 8))


# reciprocal table
def reciprocal_seed(index):
    divisor = 129 + 2 * index
    return ((1 << 24) + divisor) // (2 * divisor)


RECIPROCAL_TABLE = [reciprocal_seed(i) for i in range(64)]


def reciprocal(weight_sum):
    """Return (r1, exponent) with 1/S close to r1 / 2**(16 + exponent)."""
    exponent = weight_sum.bit_length() - 1
    mantissa = weight_sum << (15 - exponent)
    seed = RECIPROCAL_TABLE[(mantissa >> 9) & 63]
    product = mantissa * seed
    error = ((1 << 32) - product) >> 15
    refined = (seed * error) >> 16
    return refined, exponent


def divide(numerator, weight_sum):
    refined, exponent = reciprocal(weight_sum)
    shift = 16 + exponent
    magnitude = (abs(numerator) * refined + (1 << (shift - 1))) >> shift
    return -magnitude if numerator < 0 else magnitude


# one pixel update
def color_index(center, neighbor, shift):
    distance = (abs(center[0] - neighbor[0]) + abs(center[1] - neighbor[1])
                + abs(center[2] - neighbor[2]))
    return min(31, distance >> shift)


def update_pixel(center, neighbors, config):
    """center and neighbors are (y, cb, cr, depth, conf); a missing neighbor is None."""
    center_depth = center[3]
    hole = center[4] == 0
    threshold = (center_depth * config.ratio) >> 8
    base = 0 if hole else center_depth
    weight_sum = 0
    numerator = 0
    for neighbor in neighbors:
        if neighbor is None:
            continue
        depth = neighbor[3]
        if not hole and abs(depth - center_depth) > threshold:
            continue
        weight = (config.table[color_index(center, neighbor, config.shift)] * neighbor[4]) >> 8
        weight_sum += weight
        numerator += weight * (depth - base)
    if weight_sum == 0:
        return center[3], center[4]
    depth = min(DEPTH_MAX, max(0, base + divide(numerator, weight_sum)))
    return depth, min(CONF_MAX, weight_sum)


def neighbors_of(tile, row, col):
    result = []
    for dr, dc in ((0, -1), (0, 1), (-1, 0), (1, 0)):
        r, c = row + dr, col + dc
        if 0 <= r < TILE_HEIGHT and 0 <= c < TILE_WIDTH:
            result.append(tile[r][c])
        else:
            result.append(None)
    return result


def jacobi_pass(tile, config):
    """One pass in which every pixel sees only values from before the pass."""
    out = []
    for row in range(TILE_HEIGHT):
        line = []
        for col in range(TILE_WIDTH):
            center = tile[row][col]
            depth, conf = update_pixel(center, neighbors_of(tile, row, col), config)
            line.append(center[:3] + (depth, conf))
        out.append(line)
    return out


def swept_pass(tile, config, lanes=2):
    """The same pass in the hardware's order: in-place write-back L cycles
    after the read, with the row copy that feeds the next stripe's upper row."""
    memory = [list(line) for line in tile]
    pending = []
    row_copy = [None] * TILE_WIDTH
    cycle = 0
    stripes = TILE_HEIGHT // lanes

    def settle(now):
        keep = []
        for due, row, col, value in pending:
            if due <= now:
                memory[row][col] = value
            else:
                keep.append((due, row, col, value))
        pending[:] = keep

    for stripe in range(stripes):
        top = stripe * lanes
        rows = list(range(top - 1, top + lanes + 1))
        window = {}
        for word in range(WORDS_PER_ROW):
            settle(cycle)
            for row in rows:
                if 0 <= row < TILE_HEIGHT:
                    for col in (2 * word, 2 * word + 1):
                        window[(row, col)] = memory[row][col]
            cycle += 2
        new_copy = [window[(top + lanes - 1, c)] for c in range(TILE_WIDTH)]
        for lane in range(lanes):
            row = top + lane
            for col in range(TILE_WIDTH):
                center = window[(row, col)]
                neighbors = []
                for dr, dc in ((0, -1), (0, 1), (-1, 0), (1, 0)):
                    r, c = row + dr, col + dc
                    if not (0 <= r < TILE_HEIGHT and 0 <= c < TILE_WIDTH):
                        neighbors.append(None)
                    elif r == top - 1:
                        guide = window[(r, c)][:3]
                        neighbors.append(guide + row_copy[c][3:])
                    else:
                        neighbors.append(window[(r, c)])
                depth, conf = update_pixel(center, neighbors, config)
                read_cycle = (stripe * WORDS_PER_ROW + col // 2) * 2
                pending.append((read_cycle + LATENCY, row, col, center[:3] + (depth, conf)))
        row_copy = new_copy
    settle(cycle + LATENCY + 1)
    return memory


def diffuse(tile, config, passes=PASSES, swept=False, lanes=2):
    for _ in range(passes):
        tile = swept_pass(tile, config, lanes) if swept else jacobi_pass(tile, config)
    return tile


# tiles and beats
def tile_beats(tile):
    beats = []
    for row in range(TILE_HEIGHT):
        for word in range(WORDS_PER_ROW):
            even = pack_pixel(*tile[row][2 * word])
            odd = pack_pixel(*tile[row][2 * word + 1])
            kind = KIND_TILE_START if (row == 0 and word == 0) else KIND_PIXELS
            beats.append((kind << 124) | (odd << 62) | even)
    return beats


def output_beats(tile):
    beats = []
    for row in INTERIOR_ROWS:
        for word in INTERIOR_WORDS:
            even = tile[row][2 * word]
            odd = tile[row][2 * word + 1]
            beats.append(even[3] | (even[4] << 20) | (odd[3] << 32) | (odd[4] << 52))
    return beats


def run_stream(beats):
    """Input beats in order; returns the output beats of every completed tile."""
    staged = Config()
    snapshot = None
    words = None
    outputs = []
    for beat in beats:
        kind = beat >> 124
        if kind == KIND_CONFIG:
            staged.write((beat >> 120) & 0xF, beat & ((1 << 64) - 1))
            continue
        if kind == KIND_TILE_START:
            snapshot = staged.copy()
            words = [beat]
        elif kind == KIND_PIXELS:
            if words is None:
                continue
            words.append(beat)
        else:
            continue
        if len(words) == BEATS_PER_TILE:
            tile = []
            for row in range(TILE_HEIGHT):
                line = []
                for word in range(WORDS_PER_ROW):
                    value = words[row * WORDS_PER_ROW + word]
                    line.append(unpack_pixel(value & ((1 << 62) - 1)))
                    line.append(unpack_pixel((value >> 62) & ((1 << 62) - 1)))
                tile.append(line)
            outputs.extend(output_beats(diffuse(tile, snapshot)))
            words = None
    return outputs
