"""Fairview-BCR reference model tests"""

import pathlib

import bcr_model as model
import convergence
import numpy as np
import pytest
import scenes

CASES = sorted(p.name for p in scenes.CASES_FOLDER.iterdir() if (p / "case.txt").exists())


# Catmull-Rom coefficients

def test_coefficients_sum_to_128_within_range():
    for f in range(32):
        taps = model.coefficients(f)
        assert sum(taps) == 128
        assert all(-9 <= tap <= 128 for tap in taps)


def test_coefficients_hand_values():
    assert model.coefficients(0) == (0, 128, 0, 0)
    # a = -3840 >> 9 = -8, c = 37120 >> 9 = 72, d = -3840 >> 9 = -8
    assert model.coefficients(16) == (-8, 72, 72, -8)
    assert model.coefficients(1) == (-2, 128, 2, 0)


# Warp

@pytest.fixture
def rows():
    rng = np.random.default_rng(7)
    return rng.integers(0, 4096, (40, model.WIDTH)).astype(np.int64)


def test_warp_zero_shift_is_identity(rows):
    line = model.warp_line(rows, 5, np.zeros(64, int), np.zeros(64, int))
    assert np.array_equal(line, rows[5])


def test_warp_whole_pixel_shifts_and_edges(rows):
    assert model.warp_pixel(rows, 5, 100, 32, 0) == rows[5, 101]
    assert model.warp_pixel(rows, 5, 100, -32, -32) == rows[4, 99]
    assert model.warp_pixel(rows, 5, 1023, 32, 0) == rows[5, 1023]
    assert model.warp_pixel(rows, 5, 0, -32, 0) == rows[5, 0]
    # rows above the first are row 0
    assert model.warp_pixel(rows, 0, 10, 0, -32) == rows[0, 10]


def test_warp_half_pixel_hand_value():
    flat = np.zeros((4, model.WIDTH), dtype=np.int64)
    flat[:, 11] = 1000
    # taps -8, 72, 72, -8 on columns 9 to 12 give (72 * 1000 + 64) >> 7
    assert model.warp_pixel(flat, 1, 10, 16, 0) == 563
    # the undershoot of -8 * 1000 clamps to zero
    assert model.warp_pixel(flat, 1, 12, 16, 0) == 0


def test_warp_line_matches_pixel(rows):
    rng = np.random.default_rng(8)
    dx = rng.integers(-48, 49, 64)
    dy = rng.integers(-48, 49, 64)
    line = model.warp_line(rows, 2, dx, dy)
    for x in range(0, model.WIDTH, 3):
        assert line[x] == model.warp_pixel(rows, 2, x, int(dx[x // 16]), int(dy[x // 16]))


# Correlation and normalizer

@pytest.mark.parametrize("tile_row, column, dx, dy", [(0, 0, -48, -40), (1, 63, 48, 17), (0, 20, 15, 16)])
def test_tile_sums_match_pixel_loop(rows, tile_row, column, dx, dy):
    reference = rows[::-1].copy()
    srb, sb, sbb = model.tile_sums(reference, rows, tile_row, column, dx, dy)
    rx = (dx + 16) >> 5
    ry = (dy + 16) >> 5
    for o in range(9):
        u, v = o % 3 - 1, o // 3 - 1
        pairs = []
        for line in range(16 * tile_row, 16 * tile_row + 16):
            for x in range(16 * column, 16 * column + 16):
                row = max(line + ry + v, 0)
                col = min(max(x + rx + u, 0), 1023)
                pairs.append((int(reference[line, x]) >> 4, int(rows[row, col]) >> 4))
        assert srb[o] == sum(r * b for r, b in pairs)
        assert sb[o] == sum(b for _, b in pairs)
        assert sbb[o] == sum(b * b for _, b in pairs)


def test_identical_tiles_score_32767(rows):
    sr, srr = model.reference_sums(rows, 1, 5)
    srb, sb, sbb = model.tile_sums(rows, rows, 1, 5, 0, 0)
    assert model.score(sr, srr, srr, sr, srr) == 32767
    result = model.normalize(sr, srr, srb, sb, sbb, True, 0)
    assert result["q"][4] == 32767
    assert result["peak"] == 4
    assert (result["mx"], result["my"]) == (0, 0)


def test_slope_example_peaks_at_zero_offset():
    image = np.zeros((48, model.WIDTH), dtype=np.int64)
    image[16:32, 14] = 100
    image[16:32, 15] = 200
    sr, srr = model.reference_sums(image, 1, 0)
    srb, sb, sbb = model.tile_sums(image, image, 1, 0, 0, 0)
    result = model.normalize(sr, srr, srb, sb, sbb, True, 0)
    assert result["peak"] == 4

    # a plain cov / var_b would peak a pixel away, at u = -1
    slope = [(256 * srb[o] - sr * sb[o]) / max(256 * sbb[o] - sb[o] ** 2, 1) for o in range(9)]
    assert int(np.argmax(slope)) == 3


def test_mantissas_hand_values():
    # var_b = 2^20 + 1 keeps its top 16 bits, shifted by 5; var_r = 2^17 by 2
    assert model.mantissas(1 << 17, -(1 << 18), (1 << 20) + 1) == ((1 << 18) >> 4, 1 << 15, 1 << 15, 1)
    # -cov^2 / (var_b var_r) is close to -0.5, and (2^28 << 16) div 2^30 = 2^14
    assert model.signed_square_score(1 << 17, -(1 << 18), (1 << 20) + 1) == -16384
    var_r, cov, var_b = model.moments(16, 40, 30, 8, 20)
    assert (var_r, cov, var_b) == (256 * 40 - 256, 256 * 30 - 128, 256 * 20 - 64)


def test_score_zero_variance():
    assert model.score(0, 0, 0, 100, 100) == 0
    assert model.score(256, 256, 256, 256, 256) == 0


def test_refine_hand_values():
    # vertex 800 / 150 = 5.33
    assert model.refine(0, 100, 50) == 5
    assert model.refine(50, 100, 0) == -5
    # vertex 32 / 64 = 0.5 rounds away from zero
    assert model.refine(0, 33, 2) == 1
    assert model.refine(2, 33, 0) == -1
    assert model.refine(7, 7, 7) == 0


def test_edge_peak_halves_confidence_and_skips_refinement():
    # sums whose score peaks at offset 5 (u = 1, v = 0)
    sr, srr = 1000, 8000
    srb = [4000] * 9
    sb = [1000] * 9
    sbb = [8000] * 9
    srb[5] = 8000
    result = model.normalize(sr, srr, srb, sb, sbb, True, 0)
    assert result["peak"] == 5
    assert result["res_x"] == 0
    assert result["mx"] == 32
    assert result["q"][5] == 32767
    assert result["weight"] == 16383

    invalid = model.normalize(sr, srr, srb, sb, sbb, False, 0)
    assert (invalid["weight"], invalid["mx"], invalid["my"]) == (0, 0, 0)
    threshold = result["weight"] // 128 + 1
    low = model.normalize(sr, srr, srb, sb, sbb, True, threshold)
    assert (low["weight"], low["mx"]) == (0, 0)


# Fit

def test_truncating_division_toward_zero():
    assert model.truncating_division(-7, 2) == -3
    assert model.truncating_division(7, 2) == 3
    assert model.truncating_division(-65280, 765) == -85


def test_fit_neighbour_clamp_then_range_clamp():
    # columns 0..9 measure -64 (base -32, mx -32), columns 10..63 measure 96 (base 64, mx 32)
    retired = [(-48, 0)] * 10 + [(48, 0)] * 54
    measures = [(-32, 0, 255 << 7)] * 10 + [(32, 0, 255 << 7)] * 54
    estimates = [(0, 0, 0)] * 64
    new, shifts, meas, w8 = model.fit_band(measures, retired, estimates, 0)
    assert meas[0] == (-64, 0) and meas[10] == (96, 0)
    assert w8[0] == 255

    # column 8: s = -512, a = -64, range clamp to -48
    assert new[8][0] == -512 and shifts[8][0] == -48
    # column 9: s = trunc(-65280 / 765) = -85, a = -11, neighbour clamp to -48 + 32
    assert new[9][0] == -85 and shifts[9][0] == -16
    # column 10: s = trunc(261120 / 765) = 341, a = 43, neighbour clamp to -16 + 32
    assert new[10][0] == 341 and shifts[10][0] == 16
    # column 11: s = 768, a = 96, neighbour clamp to 48, range clamp 48
    assert shifts[11][0] == 48
    # the end columns have one neighbour only
    assert [ws for _, _, ws in new] == [510] + [765] * 62 + [510]


def test_fit_zero_denominator_keeps_estimate():
    measures = [(0, 0, 0)] * 64
    retired = [(0, 0)] * 64
    estimates = [(37, -37, 1)] * 64
    new, shifts, _, _ = model.fit_band(measures, retired, estimates, 192)
    assert new[0] == (37, -37, 0)
    # (37 + 4) >> 3 = 5 and (-37 + 4) >> 3 = -5
    assert shifts[0] == (5, -5)


def test_fit_decay_blend():
    measures = [(0, 0, 0)] * 64
    retired = [(0, 0)] * 64
    estimates = [(-100, 100, 1000)] * 64
    new, _, _, _ = model.fit_band(measures, retired, estimates, 192)
    # wp = 1000 * 192 >> 8 = 750, den = 750, s unchanged
    assert new[0] == (-100, 100, 750)


# Sequencing

def test_tile_row_sequencing():
    lines = model.TILE * 5 + model.DELAY
    ground = scenes.Ground(9)
    shifts = {1: (0.3, -0.3), 2: (0.0, 0.4), 3: (-0.4, 0.1)}
    stream = scenes.render(ground, lines, scenes.constant_shift(shifts), 109)
    result = model.run(stream, 192, 0)

    assert [record["tile_row"] for record in result.handovers] == [-1, 0, 1, 2, 3]
    assert [record["valid"] for record in result.handovers] == [False, True, True, True, True]
    for tile_row in range(2):
        assert not result.shifts[tile_row].any()
    assert result.shifts[2].any()

    # the base is the shift that the measured tile row used
    for record in result.handovers:
        used = result.shifts.get(record["tile_row"], np.zeros_like(result.shifts[0]))
        for band, tiles in record["bands"].items():
            assert all(tile["retired"] == tuple(used[band, c]) for c, tile in enumerate(tiles))
            assert all(tile["applied"] == tuple(result.shifts[record["tile_row"] + 2][band, c])
                       for c, tile in enumerate(tiles))

    # band 0 leaves unchanged, seven lines late
    assert np.array_equal(result.beats[:, :, 0], stream[:lines - model.DELAY, :, 0])


# Committed cases

@pytest.mark.parametrize("name", CASES)
def test_committed_case_matches_model(name):
    folder = scenes.CASES_FOLDER / name
    config, stream = model.read_case(folder)
    result = model.run(stream, int(config["decay"]), int(config["conf_min"]))
    expected = model.read_hex(folder / "expected.hex")
    ours = [int(word) for word in model.beat_words(result.beats)]
    assert len(expected) == len(ours) == (int(config["lines"]) - model.DELAY) * model.WIDTH
    mismatches = [i for i, (a, b) in enumerate(zip(expected, ours)) if a != b]
    assert not mismatches, f"{len(mismatches)} beats differ, first at beat {mismatches[0]}"


def test_boundary_case_crosses_whole_pixels():
    _, result = scenes.build("boundary")
    for label, (up, down, largest, _, _) in scenes.crossings(result).items():
        print(f"boundary {label}: {up} up, {down} down, largest step {largest}")
        assert up >= 10 and down >= 10
        assert largest == model.STEP_LIMIT


def test_ramp_case_crosses_rounding_boundary():
    _, result = scenes.build("ramp")
    for label, (_, _, _, up, down) in scenes.crossings(result).items():
        print(f"ramp {label}: rounding crossings {up} up, {down} down")
        assert up >= 10 and down >= 10


def test_case_data_size():
    size = sum(p.stat().st_size for p in pathlib.Path(scenes.CASES_FOLDER).rglob("*") if p.is_file())
    print(f"case data {size} bytes")
    assert size < 8_000_000


# Convergence

def test_convergence_on_constant_shifts():
    table = convergence.errors(convergence.constant_case(convergence.MIXED, 12), convergence.MIXED)
    for tile_row, worst, mean in table:
        print(f"tile row {tile_row}: worst {worst:.2f}, mean {mean:.2f}")
    settled = convergence.settled_from(table, convergence.WORST, convergence.MEAN)
    assert settled is not None and settled <= 8


def test_thirteen_thirtyseconds_settles():
    shifts = convergence.THIRTEEN
    result = convergence.constant_case(shifts, 12)
    history = np.array([result.shifts[tile_row][1:, :, 0] for tile_row in range(3, result.tile_rows)])
    print("applied dx range per tile row:", [(int(h.min()), int(h.max())) for h in history])
    assert np.abs(history - 13).max() <= 2
    # no tile swings by more than one step of 1/32 across the tile rows
    assert (history.max(axis=0) - history.min(axis=0)).max() <= 2
