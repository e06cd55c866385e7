"""Fairview-BCR reference model"""

import argparse
import os
import pathlib
import sys
import time

# Pin the math library's threads, because the machine is shared
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np  # noqa: E402

WIDTH = 1024
BANDS = 4
TILE = 16
COLUMNS = WIDTH // TILE
DELAY = 7
SHIFT_LIMIT = 48
STEP_LIMIT = 32
WEIGHT_LIMIT = 1023
Q_LIMIT = 32767
OFFSETS = 9

# Only the hand-over of the unwritten words (tile row -1) is invalid, so the
# measurement of tile row 0 sets the shift of tile row 2.
FIRST_MEASURED_TILE_ROW = 0


# Catmull-Rom coefficients

def coefficients(f):
    a = (-f ** 3 + 64 * f ** 2 - 1024 * f + 256) >> 9
    c = (-3 * f ** 3 + 128 * f ** 2 + 1024 * f + 256) >> 9
    d = (f ** 3 - 32 * f ** 2 + 256) >> 9
    b = 128 - a - c - d
    return a, b, c, d


COEFFICIENTS = np.array([coefficients(f) for f in range(32)], dtype=np.int64)


# Field widths

def check_width(values, bits, signed, what):
    """Raise when a value leaves the width that the specification gives it."""
    values = np.asarray(values)
    low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if signed else (0, (1 << bits) - 1)
    if values.size and (values.min() < low or values.max() > high):
        raise ValueError(f"{what} leaves its {bits}-bit field: {values.min()} to {values.max()}")


# Stream and band rows

def split_stream(pixels, lines):
    stream = np.asarray(pixels, dtype=np.int64)
    return stream.reshape(lines, WIDTH, BANDS)


def band_rows(stream, band):
    return stream[band:, :, band]


def sample(rows, row, column):
    row = np.maximum(row, 0)
    column = np.clip(column, 0, WIDTH - 1)
    return rows[row, column]


# Warp

def warp_pixel(rows, line, x, dx, dy):
    ix = x + (dx >> 5)
    iy = line + (dy >> 5)
    wx = coefficients(dx & 31)
    wy = coefficients(dy & 31)
    horizontal = 0
    for j in range(-1, 3):
        vertical = 0
        for i in range(-1, 3):
            vertical += wy[i + 1] * int(sample(rows, iy + i, ix + j))
        horizontal += wx[j + 1] * ((vertical + 64) >> 7)
    return min(max((horizontal + 64) >> 7, 0), 4095)


def warp_line(rows, line, dx, dy):
    x = np.arange(WIDTH, dtype=np.int64)
    dx = np.repeat(np.asarray(dx, dtype=np.int64), TILE)
    dy = np.repeat(np.asarray(dy, dtype=np.int64), TILE)
    ix = x + (dx >> 5)
    iy = line + (dy >> 5)
    wx = COEFFICIENTS[dx & 31]
    wy = COEFFICIENTS[dy & 31]

    # filter columns, then the row
    horizontal = np.zeros(WIDTH, dtype=np.int64)
    for j in range(-1, 3):
        vertical = np.zeros(WIDTH, dtype=np.int64)
        for i in range(-1, 3):
            vertical += wy[:, i + 1] * sample(rows, iy + i, ix + j)
        column = (vertical + 64) >> 7
        check_width(column, 14, True, "vertical filter output")
        horizontal += wx[:, j + 1] * column
    return np.clip((horizontal + 64) >> 7, 0, 4095)


# Correlation sums

def search_centre(shift):
    return (shift + 16) >> 5


def offset_position(offset):
    return offset % 3 - 1, offset // 3 - 1


def reference_sums(reference, tile_row, column):
    lines = slice(TILE * tile_row, TILE * tile_row + TILE)
    xs = slice(TILE * column, TILE * column + TILE)
    r = reference[lines, xs] >> 4
    sr, srr = int(r.sum()), int((r * r).sum())
    check_width(sr, 16, False, "Sr")
    check_width(srr, 24, False, "Srr")
    return sr, srr


def tile_sums(reference, rows, tile_row, column, dx, dy):
    line = np.arange(TILE * tile_row, TILE * tile_row + TILE, dtype=np.int64)[:, None]
    x = np.arange(TILE * column, TILE * column + TILE, dtype=np.int64)[None, :]
    r = reference[line, x] >> 4
    rx = search_centre(dx)
    ry = search_centre(dy)
    srb, sb, sbb = [], [], []
    for offset in range(OFFSETS):
        u, v = offset_position(offset)
        b = sample(rows, line + ry + v, x + rx + u) >> 4
        srb.append(int((r * b).sum()))
        sb.append(int(b.sum()))
        sbb.append(int((b * b).sum()))
    check_width(srb, 24, False, "Srb")
    check_width(sb, 16, False, "Sb")
    check_width(sbb, 24, False, "Sbb")
    return srb, sb, sbb


# Normalizer

def mantissa(value):
    shift = max(0, value.bit_length() - 16)
    return value >> shift, shift


def sign(value):
    return (value > 0) - (value < 0)


def moments(sr, srr, srb, sb, sbb):
    var_r = 256 * srr - sr * sr
    cov = 256 * srb - sr * sb
    var_b = 256 * sbb - sb * sb
    return var_r, cov, var_b


def mantissas(var_r, cov, var_b):
    mb, shift_b = mantissa(var_b)
    mr, shift_r = mantissa(var_r)
    shift_a = (shift_b + shift_r + 1) >> 1
    ma = abs(cov) >> shift_a
    extra = 2 * shift_a - shift_b - shift_r
    return ma, mb, mr, extra


def score(sr, srr, srb, sb, sbb):
    return signed_square_score(*moments(sr, srr, srb, sb, sbb))


def signed_square_score(var_r, cov, var_b):
    if var_b == 0 or var_r == 0:
        return 0
    ma, mb, mr, extra = mantissas(var_r, cov, var_b)
    return sign(cov) * min(Q_LIMIT, ((ma * ma) << (15 + extra)) // (mb * mr))


def peak(q):
    best = 0
    for offset in range(1, OFFSETS):
        if q[offset] > q[best]:
            best = offset
    return best


def refine(below, at, above):
    den = 2 * at - below - above
    num = 16 * (above - below)
    if den == 0:
        return 0
    res = sign(num) * ((2 * abs(num) + den) // (2 * den))
    return min(max(res, -16), 16)


def normalize(sr, srr, srb, sb, sbb, valid, conf_min):
    q = [score(sr, srr, srb[o], sb[o], sbb[o]) for o in range(OFFSETS)]
    best = peak(q)
    u, v = offset_position(best)

    # refine each inner axis
    res_x = 0
    res_y = 0
    if u == 0:
        res_x = refine(q[best - 1], q[best], q[best + 1])
    if v == 0:
        res_y = refine(q[best - 3], q[best], q[best + 3])

    # confidence
    weight = max(q[best], 0)
    if u != 0 or v != 0:
        weight >>= 1
    if not valid or weight < 128 * conf_min:
        weight = 0
    mx = 32 * u + res_x
    my = 32 * v + res_y
    if weight == 0:
        mx = 0
        my = 0
    return {"q": q, "peak": best, "res_x": res_x, "res_y": res_y,
            "mx": mx, "my": my, "weight": weight}


# Fit

def truncating_division(numerator, denominator):
    quotient = abs(numerator) // denominator
    return quotient if numerator >= 0 else -quotient


def fit_band(measures, retired, estimates, decay):
    """Update one band's tile row; returns the new estimates and shifts."""
    meas = []
    w8 = []
    for (mx, my, weight), shift in zip(measures, retired):
        base = [32 * ((value + 16) >> 5) for value in shift]
        meas.append((base[0] + mx, base[1] + my))
        w8.append(weight >> 7)

    new_estimates = []
    shifts = []
    previous = None
    for c in range(COLUMNS):
        # neighbour sums
        neighbours = [j for j in (c - 1, c, c + 1) if 0 <= j < COLUMNS]
        sum_w = sum(w8[j] for j in neighbours)
        sum_m = [sum(w8[j] * meas[j][axis] for j in neighbours) for axis in (0, 1)]

        # blend into the estimate
        sx, sy, ws = estimates[c]
        wp = (ws * decay) >> 8
        den = wp + sum_w
        if den == 0:
            s = [sx, sy]
            ws = 0
        else:
            s = [truncating_division(wp * old + 8 * total, den)
                 for old, total in zip((sx, sy), sum_m)]
            ws = min(den, WEIGHT_LIMIT)
        check_width(s, 12, True, "smoothed estimate")
        new_estimates.append((s[0], s[1], ws))

        # round, then clamp to the neighbour and the range
        applied = []
        for axis in (0, 1):
            a = (s[axis] + 4) >> 3
            if previous is not None:
                a = min(max(a, previous[axis] - STEP_LIMIT), previous[axis] + STEP_LIMIT)
            a = min(max(a, -SHIFT_LIMIT), SHIFT_LIMIT)
            applied.append(a)
        shifts.append(tuple(applied))
        previous = applied
    return new_estimates, shifts, meas, w8


# Whole unit

class Result:
    def __init__(self, lines):
        self.lines = lines
        self.output_lines = lines - DELAY
        self.tile_rows = (self.output_lines + TILE - 1) // TILE
        self.beats = np.zeros((self.output_lines, WIDTH, BANDS), dtype=np.int64)
        self.shifts = {}
        self.handovers = []


def zero_shifts():
    return np.zeros((BANDS, COLUMNS, 2), dtype=np.int64)


def handover(result, stream, measured_row, decay, conf_min, estimates):
    """Hand tile row measured_row to the normalizer and the fit."""
    reference = band_rows(stream, 0)
    valid = measured_row >= FIRST_MEASURED_TILE_ROW
    retired = result.shifts.get(measured_row, zero_shifts())
    shifts = zero_shifts()
    record = {"tile_row": measured_row, "valid": valid, "decay": decay, "bands": {}}
    for band in range(1, BANDS):
        rows = band_rows(stream, band)
        measures = []
        tiles = []
        for c in range(COLUMNS):
            if measured_row >= 0:
                sr, srr = reference_sums(reference, measured_row, c)
                dx, dy = retired[band, c]
                srb, sb, sbb = tile_sums(reference, rows, measured_row, c, int(dx), int(dy))
            else:
                sr, srr = 0, 0
                srb, sb, sbb = [0] * OFFSETS, [0] * OFFSETS, [0] * OFFSETS
            norm = normalize(sr, srr, srb, sb, sbb, valid, conf_min)
            measures.append((norm["mx"], norm["my"], norm["weight"]))
            tiles.append({"sr": sr, "srr": srr, "srb": srb, "sb": sb, "sbb": sbb, **norm})
        old = estimates[band]
        ret = [tuple(int(v) for v in retired[band, c]) for c in range(COLUMNS)]
        new, applied, meas, w8 = fit_band(measures, ret, old, decay)
        for c in range(COLUMNS):
            tiles[c].update({"retired": ret[c], "meas": meas[c], "w8": w8[c],
                             "estimate": new[c], "applied": applied[c]})
            shifts[band, c] = applied[c]
        estimates[band] = new
        record["bands"][band] = tiles
    result.handovers.append(record)
    result.shifts[measured_row + 2] = shifts


def run(stream, decay, conf_min, progress=None):
    lines = stream.shape[0]
    result = Result(lines)
    estimates = {band: [(0, 0, 0)] * COLUMNS for band in range(1, BANDS)}
    result.shifts[0] = zero_shifts()
    rows = [band_rows(stream, band) for band in range(BANDS)]

    for tile_row in range(result.tile_rows):
        # hand over the previous tile row on its first line
        handover(result, stream, tile_row - 1, decay, conf_min, estimates)

        # warp the lines of this tile row
        shifts = result.shifts[tile_row]
        first = TILE * tile_row
        for line in range(first, min(first + TILE, result.output_lines)):
            result.beats[line, :, 0] = rows[0][line]
            for band in range(1, BANDS):
                result.beats[line, :, band] = warp_line(
                    rows[band], line, shifts[band, :, 0], shifts[band, :, 1])
        if progress:
            progress(tile_row, result)
    return result


# Case files

def read_case(folder):
    folder = pathlib.Path(folder)
    config = {}
    for text in (folder / "case.txt").read_text().splitlines():
        if "=" in text and not text.lstrip().startswith("#"):
            key, value = text.split("=", 1)
            config[key.strip()] = value.strip()
    lines = int(config["lines"])
    pixels = read_hex(folder / "pixels.hex")
    if len(pixels) != lines * WIDTH * BANDS:
        raise ValueError(f"{folder}: {len(pixels)} pixels for {lines} lines")
    return config, split_stream(pixels, lines)


def read_hex(path):
    values = []
    for text in pathlib.Path(path).read_text().splitlines():
        text = text.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def beat_words(beats):
    packed = beats[..., 0] | beats[..., 1] << 12 | beats[..., 2] << 24 | beats[..., 3] << 36
    return packed.reshape(-1)


def format_beats(beats):
    return "".join(f"{int(word):012x}\n" for word in beat_words(beats))


def format_pixels(stream):
    return "".join(f"{int(value):03x}\n" for value in stream.reshape(-1))


# Dump for the RTL comparisons

def dump(result, folder):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    # hand-over sums
    with open(folder / "sums.txt", "w") as out:
        out.write("# tile_row column band valid Sr Srr Srb[0..8] Sb[0..8] Sbb[0..8]\n")
        for record in result.handovers:
            for band, tiles in record["bands"].items():
                for c, tile in enumerate(tiles):
                    fields = [record["tile_row"], c, band, int(record["valid"]),
                              tile["sr"], tile["srr"], *tile["srb"], *tile["sb"], *tile["sbb"]]
                    out.write(" ".join(str(v) for v in fields) + "\n")

    # normalizer
    with open(folder / "norm.txt", "w") as out:
        out.write("# tile_row column band q[0..8] peak res_x res_y mx my weight\n")
        for record in result.handovers:
            for band, tiles in record["bands"].items():
                for c, tile in enumerate(tiles):
                    fields = [record["tile_row"], c, band, *tile["q"], tile["peak"],
                              tile["res_x"], tile["res_y"], tile["mx"], tile["my"], tile["weight"]]
                    out.write(" ".join(str(v) for v in fields) + "\n")

    # fit, written as the shift of tile_row + 2
    with open(folder / "fit.txt", "w") as out:
        out.write("# tile_row column band decay ret_dx ret_dy meas_x meas_y w8 sx sy ws dx dy\n")
        for record in result.handovers:
            for band, tiles in record["bands"].items():
                for c, tile in enumerate(tiles):
                    fields = [record["tile_row"], c, band, record["decay"], *tile["retired"],
                              *tile["meas"], tile["w8"], *tile["estimate"], *tile["applied"]]
                    out.write(" ".join(str(v) for v in fields) + "\n")

    # applied shifts
    with open(folder / "shifts.txt", "w") as out:
        out.write("# tile_row column band dx dy\n")
        for tile_row in range(result.tile_rows):
            shifts = result.shifts[tile_row]
            for c in range(COLUMNS):
                for band in range(1, BANDS):
                    out.write(f"{tile_row} {c} {band} {shifts[band, c, 0]} {shifts[band, c, 1]}\n")

    (folder / "expected.hex").write_text(format_beats(result.beats))


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a test case.")
    parser.add_argument("case", help="case folder holding case.txt and pixels.hex")
    parser.add_argument("--dump", help="folder for the per-tile-row records and the beats")
    args = parser.parse_args()

    start = time.time()
    config, stream = read_case(args.case)
    decay = int(config["decay"])
    conf_min = int(config["conf_min"])
    print(f"model: {args.case}: {stream.shape[0]} input lines, decay {decay}, conf_min {conf_min}")

    def progress(tile_row, result):
        print(f"model: tile row {tile_row} done, {time.time() - start:.1f} s", flush=True)

    result = run(stream, decay, conf_min, progress)
    print(f"model: {result.output_lines} output lines, {result.output_lines * WIDTH} beats")

    if args.dump:
        dump(result, args.dump)
        print(f"model: records written to {args.dump}")

    # compare with the committed beats
    expected = pathlib.Path(args.case) / "expected.hex"
    if not expected.exists():
        print(f"model: {expected} missing")
        return 1
    words = read_hex(expected)
    ours = [int(word) for word in beat_words(result.beats)]
    if words != ours:
        first = next((i for i, (a, b) in enumerate(zip(words, ours)) if a != b), min(len(words), len(ours)))
        print(f"model: MISMATCH against {expected} at beat {first} "
              f"(line {first // WIDTH}, pixel {first % WIDTH}), {len(words)} against {len(ours)} beats")
        return 1
    print(f"model: {len(ours)} beats match {expected}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
