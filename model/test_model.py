#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_model.py           Tests of the reference model and generator
# ------------------------------------------------------------------

import sys
import traceback
from pathlib import Path

import numpy as np

import gen_cases
import vrc_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def registers(slices=4, tiles_x=1, tiles_y=1, shear_x=0, shear_y=0, z0=0, zscale=0x0100,
              light=(0, 0, 127), half=(0, 0, 127), ka=0x40, kd=0xC0, ks=0x40):
    return {
        "VOLUME": (tiles_y - 1) << 20 | (tiles_x - 1) << 16 | (slices - 1),
        "SHEAR": (shear_y & 0xFF) << 8 | (shear_x & 0xFF),
        "DEPTH": zscale << 16 | z0,
        "LIGHT": gen_cases.vector(*light),
        "HALF": gen_cases.vector(*half),
        "SHADE": ks << 16 | kd << 8 | ka,
    }


def rgba(red, green, blue, alpha):
    return alpha << 24 | blue << 16 | green << 8 | red


def channels(pixels):
    return [(pixels >> shift) & 0xFF for shift in (0, 8, 16, 24)]


def one_step(entry, ka):
    # one front-to-back step from zero with D = S = 0, so lit = ka
    red, green, blue, alpha = [(entry >> shift) & 0xFF for shift in (0, 8, 16, 24)]
    w = (8191 * alpha) >> 8
    colour = [(w * ((c * ka) >> 8)) >> 8 for c in (red, green, blue)]
    return colour + [w]


def two_steps(first, second, ka):
    accumulated = one_step(first, ka)
    red, green, blue, alpha = [(second >> shift) & 0xFF for shift in (0, 8, 16, 24)]
    w = ((8191 - accumulated[3]) * alpha) >> 8
    colour = [accumulated[i] + ((w * ((c * ka) >> 8)) >> 8)
              for i, c in enumerate((red, green, blue))]
    return colour + [accumulated[3] + w]


def to_pixel(accumulated):
    return rgba(*[min(255, (c + 16) >> 5) for c in accumulated])


# ------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------

def test_rsqrt_table_is_exact():
    for m in range(64, 256):
        entry = int(model.RSQRT[m])
        assert (2 * entry - 1) ** 2 * m <= 1 << 32 < (2 * entry + 1) ** 2 * m, m
        assert (2 * entry - 1) ** 2 * m != 1 << 32, f"rounding tie at m = {m}"
    assert model.RSQRT[64] == 4096
    assert model.RSQRT[255] == 2052
    assert model.RSQRT[100] == 3277


def test_ramp_gradient_at_every_edge():
    # A linear ramp on whole voxels resamples exactly, so the gradient is
    # the same at every ray and sample when the edge rule keeps the scale.
    config = model.Config.from_registers(registers(slices=4, shear_x=64, shear_y=-64))

    def ramp(x, y, z):
        return 16 * (400 + 3 * x + 5 * y + 7 * z)

    samples = model.tile_samples(config, ramp, 1, 0)
    gx, gy, gz = model.gradients(samples)
    assert np.all(gx == 6)
    assert np.all(gy == 10)
    assert np.all(gz == 2 * (3 - 5 + 7))


def test_depth_conversion():
    config = model.Config.from_registers(registers(z0=1000, zscale=0x00C0))
    depth = [999, 1000, 1001, 1002, 1004, 1681, 1682, 0xFFFF, 0]
    clip, empty = model.depth_to_clip(depth, config)
    assert clip.tolist() == [0, 0, 0, 1, 3, 510, 511, 511, 0]
    assert empty.tolist() == [True, False, False, False, False, False, False, False, True]

    extreme = model.Config.from_registers(registers(z0=0xFFFF, zscale=0xFFFF))
    clip, empty = model.depth_to_clip([0, 0xFFFE, 0xFFFF], extreme)
    assert clip.tolist() == [0, 0, 0]
    assert empty.tolist() == [True, True, False]


# ------------------------------------------------------------------
# Compositing
# ------------------------------------------------------------------

def test_opaque_ray_leaves_alpha_255():
    white = rgba(255, 255, 255, 255)
    frame = model.render(registers(slices=4, z0=0),
                         {0x80: white}, lambda x, y, z: np.full(x.shape, 0x8000),
                         np.full((64, 64), 600))
    tile = frame.tiles[0]
    assert np.all(tile.accumulated[3] == 8190)
    assert np.all(channels(tile.pixels)[3] == 255)


def two_slab_frame(depth):
    # Sample 0 classifies at index 0x40 and every later one at 0xC0. The
    # light and half vectors point against the gradient, so D = S = 0.
    table = {0x40: rgba(200, 120, 40, 0x60), 0xC0: rgba(10, 250, 90, 0xA0)}

    def slabs(x, y, z):
        return np.where(z == 0, 0x4000, 0xC000)

    config = registers(slices=4, z0=100, light=(0, 0, -127), half=(0, 0, -127), ka=0xE0)
    return model.render(config, table, slabs, depth), table


def test_clip_0_composites_only_sample_0():
    depth = np.where(np.arange(64)[None, :] % 2 == 0, 100, 101) * np.ones((64, 1), dtype=np.int64)
    frame, table = two_slab_frame(depth)
    pixels = frame.tiles[0].pixels

    one = to_pixel(one_step(table[0x40], 0xE0))
    two = to_pixel(two_steps(table[0x40], table[0xC0], 0xE0))
    assert one != two
    assert frame.tiles[0].clip[0, 0] == 0 and frame.tiles[0].clip[0, 1] == 1
    assert np.all(pixels[:, 0::2] == one)
    assert np.all(pixels[:, 1::2] == two)


def test_empty_ray_leaves_zero():
    depth = np.full((64, 64), 300)
    depth[:, 0::3] = 99
    depth[5, :] = 0
    frame, _ = two_slab_frame(depth)
    tile = frame.tiles[0]
    assert np.all(tile.empty == (depth < 100))
    assert np.all(tile.pixels[depth < 100] == 0)
    assert np.all(channels(tile.pixels[depth >= 100])[3] > 0)


def test_clip_511_composites_sample_511():
    # Only slice 511 is solid, so a ray shows it exactly when clip reaches 511.
    table = {0x00: 0, 0xFF: rgba(255, 255, 255, 255)}

    def last_slab(x, y, z):
        return np.where(z == 511, 0xFFF0, 0)

    depth = np.where(np.arange(64)[:, None] < 32, 2000, 510) * np.ones((1, 64), dtype=np.int64)
    frame = model.render(registers(slices=512, z0=0), table, last_slab, depth,
                         with_voxel_beats=False)
    tile = frame.tiles[0]
    assert np.all(tile.clip[:32] == 511) and np.all(tile.clip[32:] == 510)
    assert np.all(channels(tile.pixels[:32])[3] == 255)
    assert np.all(tile.pixels[32:] == 0)


# ------------------------------------------------------------------
# Early ray termination
# ------------------------------------------------------------------

def read_hex(path):
    lines = path.read_text().split("\n")
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def test_threshold_zero_keeps_frozen_pixels():
    # the committed small case holds the pixels of the design without termination
    case = gen_cases.small_case()
    expected = read_hex(CASES / "small" / "pix.hex")
    for registers in (case.registers, case.registers | {"TERM": 0}, case.registers | {"TERM": 0x2000}):
        frame = model.render(registers, case.table, case.voxels, case.depth_image, with_voxel_beats=False)
        assert frame.config.term_threshold == 0
        assert frame.pixel_beats == expected


def prefix_states(shaded, clip, empty):
    """The frozen composite after its first k samples, k = 0 to all."""
    return [model.composite([channel[:k] for channel in shaded], clip, empty)
            for k in range(shaded[3].shape[0] + 1)]


def random_rays(seed, slices=6, rays=400):
    rng = np.random.RandomState(seed)
    shaded = [rng.randint(0, 256, size=(slices, 1, rays)) for _ in range(4)]
    shaded[3][:, :, :40] = 0
    shaded[3][0, :, 40:80] = 128
    clip = rng.randint(0, slices + 2, size=(1, rays))
    empty = rng.randint(0, 8, size=(1, rays)) == 0
    return shaded, clip, empty


def test_threshold_ends_at_first_sample_reaching_it():
    shaded, clip, empty = random_rays(21)
    states = prefix_states(shaded, clip, empty)
    opacity = np.stack([state[3] for state in states])

    # every opacity that occurs, one above it, and both ends of the field
    thresholds = sorted(set(np.unique(opacity).tolist()) | set((np.unique(opacity) + 1).tolist())
                        | {1, 8190, 8191})
    thresholds = [value for value in thresholds if 0 < value <= 8191]
    assert 4095 in thresholds and len(thresholds) > 500
    for threshold in thresholds:
        result = model.composite(shaded, clip, empty, threshold)

        # a ray keeps the state after sample k, where k is the first
        # sample whose prior opacity has reached the threshold
        reached = opacity[:-1] >= threshold
        stop = np.where(reached.any(axis=0), reached.argmax(axis=0), len(states) - 1)
        for channel in range(4):
            expected = np.choose(stop, [state[channel] for state in states])
            assert np.array_equal(result[channel], expected), (threshold, channel)


def test_threshold_boundary_of_one_ray():
    # alphas 128, 64 and 200 give opacity 0, 4095, 5119 and 7519 before samples 0 to 3
    shaded = [np.full((4, 1, 1), 100) for _ in range(3)] + [np.array([128, 64, 200, 255]).reshape(4, 1, 1)]
    clip = np.full((1, 1), 3)
    empty = np.zeros((1, 1), dtype=bool)
    states = prefix_states(shaded, clip, empty)
    assert [int(state[3][0, 0]) for state in states[:4]] == [0, 4095, 5119, 7519]

    for threshold, samples in ((4095, 1), (4096, 2), (5119, 2), (5120, 3), (7519, 3), (7520, 4)):
        result = model.composite(shaded, clip, empty, threshold)
        assert all(np.array_equal(a, b) for a, b in zip(result, states[samples])), threshold


def test_threshold_never_stops_the_first_sample():
    # The init word clears the opacity, so every non-empty ray takes
    # sample 0 at any threshold. An empty ray stays at its init value.
    shaded, clip, empty = random_rays(22)
    first = prefix_states(shaded, clip, empty)[1]
    for threshold in (1, 31, 4095, 8191):
        result = model.composite([channel[:1] for channel in shaded], clip, empty, threshold)
        assert all(np.array_equal(a, b) for a, b in zip(result, first))
    for channel in model.composite(shaded, clip, empty, 1):
        assert np.all(channel[empty] == 0)

    # at threshold 1 a ray stops after its first sample of non-zero alpha
    result = model.composite(shaded, clip, empty, 1)
    alpha = shaded[3][:, 0, :]
    taken = ~empty[0][None, :] & (np.arange(alpha.shape[0])[:, None] <= clip[0][None, :])
    lit = taken & (alpha > 0)
    states = prefix_states(shaded, clip, empty)
    stop = np.where(lit.any(axis=0), lit.argmax(axis=0) + 1, len(states) - 1)
    assert np.any(lit.any(axis=0)) and np.any(~lit.any(axis=0) & ~empty[0])
    expected = np.choose(stop, [state[3][0] for state in states])
    assert np.array_equal(result[3][0], expected)


def test_termination_cases_write_term_once_or_never():
    for make_case, writes in ((gen_cases.termination_case, [gen_cases.TERMINATION_THRESHOLD]),
                              (gen_cases.termination_reset_case, []),
                              (gen_cases.small_case, [0])):
        case = make_case()
        term = [value for address, value in gen_cases.register_writes(case)
                if address == gen_cases.REGISTER_ADDRESS["TERM"]]
        assert term == writes, case.name


# ------------------------------------------------------------------
# Schedule and beats
# ------------------------------------------------------------------

def test_z_order_of_tiles():
    assert model.tile_order(8, 8)[:9] == [(0, 0), (1, 0), (0, 1), (1, 1), (2, 0),
                                          (3, 0), (2, 1), (3, 1), (0, 2)]
    assert model.tile_order(8, 8)[63] == (7, 7)
    assert model.tile_order(2, 1) == [(0, 0), (1, 0)]
    assert model.tile_order(1, 3) == [(0, 0), (0, 1), (0, 2)]
    assert len(model.tile_order(3, 5)) == 15


def coded_voxel(x, y, z):
    # unique over any 128 x 128 window, never zero
    return ((x & 127) << 7 | (y & 127)) + 1


def test_slice_beats_hold_each_footprint_voxel_once():
    slices, shear_x, shear_y = 3, -37, 90
    frame = model.render(registers(slices=slices, tiles_x=2, tiles_y=2,
                                   shear_x=shear_x, shear_y=shear_y),
                         {}, coded_voxel, np.zeros((128, 128), dtype=np.int64))

    beat_index = 0
    for tx, ty in model.tile_order(2, 2):
        for k in range(slices):
            x0 = 64 * tx + (k * shear_x) // 64
            y0 = 64 * ty + (k * shear_y) // 64
            seen = np.zeros(65 * 65, dtype=np.int64)
            empty_lanes = 0
            for t in range(529):
                beat = frame.voxel_beats[beat_index]
                beat_index += 1
                for lane in range(8):
                    code = (beat >> (16 * lane)) & 0xFFFF
                    if code == 0:
                        assert t == 528
                        empty_lanes += 1
                        continue
                    c = (((code - 1) >> 7) - x0) & 127
                    r = (((code - 1) & 127) - y0) & 127
                    assert c <= 64 and r <= 64
                    assert lane == (x0 + c + y0 + r) % 8
                    assert (65 * r + c) // 8 == t
                    seen[65 * r + c] += 1
            assert np.all(seen == 1)
            assert empty_lanes == 7
    assert beat_index == len(frame.voxel_beats) == 4 * slices * 529


def test_beams_from_beats_resample_to_model_samples():
    # Unskew and realign the beats as the top does, then resample the lane pairs.
    slices, shear_x, shear_y = 3, 45, -77
    rng = np.random.RandomState(3)
    voxels = rng.randint(0, 0x10000, size=(slices, 70, 70))
    config = model.Config.from_registers(registers(slices=slices, shear_x=shear_x,
                                                   shear_y=shear_y))
    beats = []
    samples = model.tile_samples(config, voxels, 0, 0, beats)

    for offset in model.slice_offsets(config):
        stream = []
        for beat in beats[529 * offset.k:529 * (offset.k + 1)]:
            stream.extend((beat >> (16 * ((offset.rot + m) % 8))) & 0xFFFF for m in range(8))
        for row in range(1, 65):
            for b in range(8):
                upper = stream[65 * (row - 1) + 8 * b:65 * (row - 1) + 8 * b + 9]
                lower = stream[65 * row + 8 * b:65 * row + 8 * b + 9]
                for p in range(8):
                    h_up = upper[p] * (64 - offset.fx) + upper[p + 1] * offset.fx
                    h_low = lower[p] * (64 - offset.fx) + lower[p + 1] * offset.fx
                    s = (h_up * (64 - offset.fy) + h_low * offset.fy) >> 16
                    assert samples[offset.k, row - 1, 8 * b + p] == s


def test_depth_and_pixel_beat_layout():
    yy, xx = np.mgrid[0:64, 0:128]
    depth = (yy << 7 | xx) + 1000
    table = {index: rgba(index, 255 - index, index ^ 0x55, 0x80) for index in range(256)}
    frame = model.render(registers(slices=2, tiles_x=2, z0=1000 + (32 << 7)), table,
                         lambda x, y, z: 0x1000 * (x % 16), depth)
    assert [(tile.tx, tile.ty) for tile in frame.tiles] == [(0, 0), (1, 0)]
    assert len(frame.depth_beats) == 2 * 1024 and len(frame.pixel_beats) == 2 * 2048

    for n, beat in enumerate(frame.depth_beats):
        tx, within = divmod(n, 1024)
        y, column = divmod(within, 16)
        for q in range(4):
            assert (beat >> (16 * q)) & 0xFFFF == depth[y, 64 * tx + 4 * column + q]

    for n, beat in enumerate(frame.pixel_beats):
        tx, within = divmod(n, 2048)
        y, pair = divmod(within, 32)
        pixels = frame.tiles[tx].pixels
        assert beat == int(pixels[y, 2 * pair]) | int(pixels[y, 2 * pair + 1]) << 32
        assert (beat == 0) == (y < 32)
    assert np.any(frame.tiles[0].pixels[:, 0::2] != frame.tiles[0].pixels[:, 1::2])


# ------------------------------------------------------------------
# Generator
# ------------------------------------------------------------------

def test_shading_variant_without_loss_matches_model():
    # Bit 12 of |g| is above its 12 bits, so the generator's variant loses
    # nothing and must shade exactly as the model does.
    rng = np.random.RandomState(11)
    gradient = [rng.randint(-4095, 4096, size=4000) for _ in range(3)]
    gradient[0][:3] = (0, 1087, -1087)
    colour = [rng.randint(0, 256, size=4000) for _ in range(4)]
    config = model.Config.from_registers(registers(light=(70, -90, 40), half=(40, 40, 120),
                                                   ka=0x28, kd=0xA0, ks=0x50))
    expected = model.shade(*gradient, colour, config)
    for axis in range(3):
        shaded = gen_cases.shade_losing_bit(axis, 12)(*gradient, colour, config)
        assert all(np.array_equal(a, b) for a, b in zip(shaded, expected))


def test_generator_refuses_unwritten_table_index():
    case = gen_cases.edges_case()
    gen_cases.build(case)

    start, words = case.table_runs[0]
    assert start == 0 and len(words) > 0x81
    case.table_runs = [(0x00, words[:0x80]), (0x81, words[0x81:])]
    try:
        gen_cases.build(case)
    except ValueError as error:
        assert "80" in str(error)
    else:
        raise AssertionError("a used but unwritten index went through")


# ------------------------------------------------------------------
# Runner
# ------------------------------------------------------------------

def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print(f"PASS {name}")

    print(f"{passed} passed, {failed} failed")
    return 0 if passed and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
