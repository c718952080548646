# ------------------------------------------------------------------
# vrc_model.py            Bit-exact reference model of the ray caster
# ------------------------------------------------------------------

import math
from dataclasses import dataclass, field

import numpy as np

TILE = 64
FOOTPRINT = 65
LANES = 8
BEATS_PER_SLICE = 529
SAMPLE_MAX = 4095
CLIP_MAX = 511
VOXEL_MAX = 0xFFFF


# ------------------------------------------------------------------
# Configuration registers
# ------------------------------------------------------------------

def signed_byte(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


def signed_vector(value):
    return tuple(signed_byte(value >> shift) for shift in (0, 8, 16))


@dataclass(frozen=True)
class Config:
    last_slice: int
    tiles_x: int
    tiles_y: int
    shear_x: int
    shear_y: int
    z0: int
    zscale: int
    light: tuple
    half: tuple
    ka: int
    kd: int
    ks: int
    term_threshold: int = 0

    @property
    def slices(self):
        return self.last_slice + 1

    @classmethod
    def from_registers(cls, registers):
        volume = registers["VOLUME"]
        shear = registers["SHEAR"]
        depth = registers["DEPTH"]
        shade = registers["SHADE"]

        # a last_slice of 0 is taken as 1
        return cls(
            last_slice=max(volume & 0x1FF, 1),
            tiles_x=((volume >> 16) & 7) + 1,
            tiles_y=((volume >> 20) & 7) + 1,
            shear_x=signed_byte(shear),
            shear_y=signed_byte(shear >> 8),
            z0=depth & 0xFFFF,
            zscale=(depth >> 16) & 0xFFFF,
            light=signed_vector(registers["LIGHT"]),
            half=signed_vector(registers["HALF"]),
            ka=shade & 0xFF,
            kd=(shade >> 8) & 0xFF,
            ks=(shade >> 16) & 0xFF,
            term_threshold=registers.get("TERM", 0) & 0x1FFF,
        )


# ------------------------------------------------------------------
# Reciprocal square root table
# ------------------------------------------------------------------

def rsqrt_entry(m):
    # R = floor(32768 / sqrt(m) + 0.5) is the largest R with
    # (2R - 1)^2 * m <= 2^32, so it is found without floating point.
    entry = (math.isqrt((1 << 32) // m) + 1) // 2
    low = (2 * entry - 1) ** 2 * m
    high = (2 * entry + 1) ** 2 * m
    if not low <= (1 << 32) < high:
        raise ArithmeticError(f"rsqrt entry {m} misjudged")
    return entry


RSQRT = np.array([0] * 64 + [rsqrt_entry(m) for m in range(64, 256)], dtype=np.int64)


# ------------------------------------------------------------------
# Geometry and schedule
# ------------------------------------------------------------------

def tile_order(tiles_x, tiles_y):
    tiles = []
    for n in range(64):
        tx = (n & 1) | ((n >> 1) & 2) | ((n >> 2) & 4)
        ty = ((n >> 1) & 1) | ((n >> 2) & 2) | ((n >> 3) & 4)
        if tx < tiles_x and ty < tiles_y:
            tiles.append((tx, ty))
    return tiles


@dataclass(frozen=True)
class SliceOffset:
    k: int
    ix: int
    fx: int
    iy: int
    fy: int

    @property
    def rot(self):
        return (self.ix + self.iy) & 7


def slice_offsets(config):
    offsets = []
    px = 0
    py = 0
    for k in range(config.slices):
        offsets.append(SliceOffset(k, px >> 6, px & 63, py >> 6, py & 63))
        px += config.shear_x
        py += config.shear_y
    return offsets


def footprint(voxels, x0, y0, z):
    """65 x 65 voxels [row, column] at absolute (x0 + column, y0 + row, z).

    voxels is an array [z, y, x], zero outside its bounds, or a function
    of absolute (x, y, z) arrays.
    """
    span = np.arange(FOOTPRINT, dtype=np.int64)
    y, x = np.meshgrid(y0 + span, x0 + span, indexing="ij")

    if callable(voxels):
        values = np.asarray(voxels(x, y, np.full_like(x, z)), dtype=np.int64)
        values = np.broadcast_to(values, x.shape).copy()
    else:
        depth, height, width = voxels.shape
        inside = (x >= 0) & (x < width) & (y >= 0) & (y < height) & (0 <= z < depth)
        values = np.zeros(x.shape, dtype=np.int64)
        values[inside] = voxels[z, y[inside], x[inside]]

    if values.min() < 0 or values.max() > VOXEL_MAX:
        raise ValueError("voxel outside 16 bits")
    return values


def voxel_beats(footprint_voxels, rot):
    # raster voxel i in beat i div 8, lane (rot + i) mod 8
    raster = np.zeros(BEATS_PER_SLICE * LANES, dtype=np.uint64)
    raster[:FOOTPRINT * FOOTPRINT] = footprint_voxels.reshape(-1)
    position = (np.arange(LANES) - rot) % LANES
    lanes = raster.reshape(BEATS_PER_SLICE, LANES)[:, position]

    shifts = np.arange(4, dtype=np.uint64) * np.uint64(16)
    low = (lanes[:, :4] << shifts).sum(axis=1, dtype=np.uint64)
    high = (lanes[:, 4:] << shifts).sum(axis=1, dtype=np.uint64)
    return [(int(h) << 64) | int(l) for h, l in zip(high, low)]


# ------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------

def resample(footprint_voxels, fx, fy):
    a = footprint_voxels[:-1, :-1]
    b = footprint_voxels[:-1, 1:]
    c = footprint_voxels[1:, :-1]
    d = footprint_voxels[1:, 1:]

    h_up = a * (64 - fx) + b * fx
    h_low = c * (64 - fx) + d * fx
    return (h_up * (64 - fy) + h_low * fy) >> 16


def saturate(value, low, high):
    return np.minimum(np.maximum(value, low), high)


def central_difference(samples, axis):
    # edge rule at both ends
    first = np.take(samples, [0], axis=axis)
    second = np.take(samples, [1], axis=axis)
    last = np.take(samples, [-1], axis=axis)
    before_last = np.take(samples, [-2], axis=axis)
    below = saturate(2 * first - second, 0, SAMPLE_MAX)
    above = saturate(2 * last - before_last, 0, SAMPLE_MAX)

    extended = np.concatenate([below, samples, above], axis=axis)
    count = samples.shape[axis]
    plus = np.take(extended, np.arange(2, count + 2), axis=axis)
    minus = np.take(extended, np.arange(0, count), axis=axis)
    return plus - minus


def gradients(samples):
    """Gradient of samples [j, y, x] of one tile, as (gx, gy, gz)."""
    return (central_difference(samples, 2),
            central_difference(samples, 1),
            central_difference(samples, 0))


def split_table(table):
    words = np.array([table.get(index, 0) for index in range(256)], dtype=np.int64)
    return [(words >> shift) & 0xFF for shift in (0, 8, 16, 24)]


def bit_length(values):
    length = np.zeros(values.shape, dtype=np.int64)
    for bit in range(26):
        length += values >= (1 << bit)
    return length


def normalized_dot(dot, n2, rsqrt, half_shift):
    scaled = (dot * rsqrt) >> (23 - half_shift)
    return np.where((n2 == 0) | (dot <= 0), 0, np.minimum(255, scaled))


def shade(gx, gy, gz, colour, config):
    red, green, blue, alpha = colour
    lx, ly, lz = config.light
    hx, hy, hz = config.half

    n2 = gx * gx + gy * gy + gz * gz
    dot_light = gx * lx + gy * ly + gz * lz
    dot_half = gx * hx + gy * hy + gz * hz

    # n2 = 0 gives e = 26 and m = 0, whose terms are zeroed below
    e = (26 - bit_length(n2)) & ~1
    m = ((n2 << e) >> 18) & 255
    rsqrt = RSQRT[m]

    diffuse = normalized_dot(dot_light, n2, rsqrt, e >> 1)
    s0 = normalized_dot(dot_half, n2, rsqrt, e >> 1)
    s2 = (s0 * s0) >> 8
    s4 = (s2 * s2) >> 8
    s8 = (s4 * s4) >> 8

    lit = np.minimum(255, config.ka + ((config.kd * diffuse) >> 8))
    highlight = (config.ks * s8) >> 8
    return [np.minimum(255, ((channel * lit) >> 8) + highlight)
            for channel in (red, green, blue)] + [alpha]


def depth_to_clip(depth, config):
    d = np.asarray(depth, dtype=np.int64) - config.z0
    empty = d < 0
    clip = np.where(empty, 0, np.minimum(CLIP_MAX, (d * config.zscale) >> 8))
    return clip, empty


def composite(shaded, clip, empty, threshold=0):
    """Front to back over samples [j, y, x]; returns 13-bit (R, G, B, A).

    A non-zero threshold stops a ray at the first sample before which its
    accumulated opacity has reached the threshold.
    """
    red, green, blue, alpha = shaded
    accumulated = [np.zeros(clip.shape, dtype=np.int64) for _ in range(4)]

    for j in range(alpha.shape[0]):
        taken = ~empty & (j <= clip)
        if threshold:
            taken &= accumulated[3] < threshold
        t = 8191 - accumulated[3]
        w = np.where(taken, (t * alpha[j]) >> 8, 0)
        for channel, source in enumerate((red, green, blue)):
            accumulated[channel] = accumulated[channel] + ((w * source[j]) >> 8)
        accumulated[3] = accumulated[3] + w
    return accumulated


def output_channel(accumulated):
    return np.minimum(255, (accumulated + 16) >> 5)


# ------------------------------------------------------------------
# Tile and frame
# ------------------------------------------------------------------

@dataclass
class TileResult:
    tx: int
    ty: int
    samples: np.ndarray
    gradient: tuple
    clip: np.ndarray
    empty: np.ndarray
    accumulated: list
    pixels: np.ndarray


@dataclass
class Frame:
    config: Config
    voxel_beats: list = field(default_factory=list)
    depth_beats: list = field(default_factory=list)
    pixel_beats: list = field(default_factory=list)
    tiles: list = field(default_factory=list)
    table_indices: set = field(default_factory=set)


def tile_samples(config, voxels, tx, ty, beats=None):
    samples = np.zeros((config.slices, TILE, TILE), dtype=np.int64)
    for offset in slice_offsets(config):
        x0 = TILE * tx + offset.ix
        y0 = TILE * ty + offset.iy
        voxels_of_slice = footprint(voxels, x0, y0, offset.k)
        if beats is not None:
            beats.extend(voxel_beats(voxels_of_slice, offset.rot))
        samples[offset.k] = resample(voxels_of_slice, offset.fx, offset.fy)
    return samples


def depth_beats(tile_depth):
    words = tile_depth.reshape(-1, 4)
    return [int(a) | int(b) << 16 | int(c) << 32 | int(d) << 48 for a, b, c, d in words]


def pixel_beats(pixels):
    pairs = pixels.reshape(-1, 2)
    return [int(even) | int(odd) << 32 for even, odd in pairs]


def render(registers, table, voxels, depth_image, with_voxel_beats=True):
    """Render one frame.

    registers maps VOLUME, SHEAR, DEPTH, LIGHT, HALF, SHADE and, where
    it is written, TERM to their 32-bit values, table maps written
    indices to {A, B, G, R} words, and depth_image is indexed [y, x] over
    the whole image.
    """
    config = Config.from_registers(registers)
    frame = Frame(config)
    colour = split_table(table)

    depth_image = np.asarray(depth_image, dtype=np.int64)
    if depth_image.shape != (TILE * config.tiles_y, TILE * config.tiles_x):
        raise ValueError("depth image does not match the tile count")
    if depth_image.min() < 0 or depth_image.max() > 0xFFFF:
        raise ValueError("depth outside 16 bits")

    for tx, ty in tile_order(config.tiles_x, config.tiles_y):
        tile_depth = depth_image[TILE * ty:TILE * (ty + 1), TILE * tx:TILE * (tx + 1)]
        frame.depth_beats.extend(depth_beats(tile_depth))
        clip, empty = depth_to_clip(tile_depth, config)

        beats = frame.voxel_beats if with_voxel_beats else None
        samples = tile_samples(config, voxels, tx, ty, beats)
        gradient = gradients(samples)

        index = samples >> 4
        frame.table_indices.update(np.unique(index).tolist())
        shaded = shade(*gradient, [channel[index] for channel in colour], config)
        accumulated = composite(shaded, clip, empty, config.term_threshold)

        red, green, blue, alpha = (output_channel(channel) for channel in accumulated)
        pixels = alpha << 24 | blue << 16 | green << 8 | red
        frame.pixel_beats.extend(pixel_beats(pixels))
        frame.tiles.append(TileResult(tx, ty, samples, gradient, clip, empty,
                                      accumulated, pixels))
    return frame
