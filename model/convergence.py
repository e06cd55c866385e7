"""Fairview-BCR fit convergence"""

import argparse
import sys

import bcr_model as model
import numpy as np
import scenes

# true shifts in pixels, per band (dx, dy)
MIXED = {1: (0.40, -0.22), 2: (-0.90, 0.60), 3: (1.20, -1.20)}
THIRTEEN = {band: (13 / 32, 0.0) for band in (1, 2, 3)}

# worst and mean error of a settled fit, in 1/32 pixel
WORST = 5.0
MEAN = 1.0


def constant_case(shifts, tile_rows, decay=192, seed=5):
    lines = model.TILE * tile_rows + model.DELAY
    ground = scenes.Ground(seed)
    stream = scenes.render(ground, lines, scenes.constant_shift(shifts), 100 + seed)
    return model.run(stream, decay, 0)


def errors(result, shifts):
    """Worst and mean |applied - true| per tile row, in 1/32 pixel."""
    table = []
    for tile_row in range(result.tile_rows):
        applied = result.shifts[tile_row]
        error = [abs(applied[band, :, axis] - 32 * shifts[band][axis])
                 for band in (1, 2, 3) for axis in (0, 1)]
        error = np.concatenate(error)
        table.append((tile_row, float(error.max()), float(error.mean())))
    return table


def measurements(result, band, axis):
    """Per measured tile row: the mean measurement and the applied shift range."""
    rows = []
    for record in result.handovers:
        if not record["valid"]:
            continue
        tiles = record["bands"][band]
        meas = np.array([tile["meas"][axis] for tile in tiles])
        applied = np.array([tile["applied"][axis] for tile in tiles])
        rows.append((record["tile_row"], float(meas.mean()), int(meas.min()), int(meas.max()),
                     int(applied.min()), int(applied.max())))
    return rows


def settled_from(table, worst_limit, mean_limit):
    """First tile row from which every later row meets both limits."""
    first = None
    for tile_row, worst, mean in table:
        if worst <= worst_limit and mean <= mean_limit:
            first = tile_row if first is None else first
        else:
            first = None
    return first


def main():
    parser = argparse.ArgumentParser(description="Measure how the fit converges on constant shifts.")
    parser.add_argument("--tile-rows", type=int, default=16)
    args = parser.parse_args()

    print(f"convergence: constant shifts {MIXED} (pixels), decay 192, {args.tile_rows} tile rows")
    table = errors(constant_case(MIXED, args.tile_rows), MIXED)
    print("tile_row  worst  mean   (|applied - true|, 1/32 pixel)")
    for tile_row, worst, mean in table:
        print(f"{tile_row:8d} {worst:6.2f} {mean:5.2f}")
    print(f"convergence: within {WORST} worst and {MEAN} mean from tile row {settled_from(table, WORST, MEAN)}")

    print("convergence: true dx = 13/32 on every band, decay 192")
    result = constant_case(THIRTEEN, args.tile_rows)
    print("measured_row  meas_mean  meas_min  meas_max  applied_min  applied_max   (dx, band 1)")
    for tile_row, mean, low, high, applied_low, applied_high in measurements(result, 1, 0):
        print(f"{tile_row:12d} {mean:10.2f} {low:9d} {high:9d} {applied_low:12d} {applied_high:12d}")
    table = errors(result, THIRTEEN)
    print(f"convergence: 13/32 case within {WORST} worst and {MEAN} mean from tile row {settled_from(table, WORST, MEAN)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
