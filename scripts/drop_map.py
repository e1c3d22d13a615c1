#!/usr/bin/env python3
# ============================================================================
# drop_map.py : static drop map from a sign-off voltage file
# ============================================================================
"""Draw the static drop of one supply net as a colour map.

Usage: drop_map.py VOLTAGE_CSV SUPPLY_V OUT.ppm [WIDTH_PX]

VOLTAGE_CSV is the per-pin voltage file that sign-off writes for the net
(ir/NET.voltage.csv). Each pixel takes the worst drop of the pins inside it;
pixels without a pin stay grey. The scale runs from 0 (blue) to the worst
drop (red), and the worst drop is printed. The PPM is turned into a PNG with
ImageMagick.
"""

import csv
import sys

import numpy as np


def colour(fraction):
    # Blue, cyan, green, yellow, red
    stops = np.array([[0, 0, 255], [0, 200, 255], [0, 200, 0], [255, 220, 0], [230, 0, 0]], float)
    position = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = int(np.floor(position))
    high = min(low + 1, len(stops) - 1)
    mix = position - low
    return (stops[low] * (1 - mix) + stops[high] * mix).astype(np.uint8)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    path, supply, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    width_px = int(sys.argv[4]) if len(sys.argv) > 4 else 900

    xs, ys, drops = [], [], []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(abs(supply - voltage) if supply > 0 else voltage)
    if not drops:
        sys.exit(f"drop_map: no pins in {path}")

    xs, ys, drops = np.array(xs), np.array(ys), np.array(drops)
    x0, x1, y0, y1 = xs.min(), xs.max(), ys.min(), ys.max()
    scale = (width_px - 1) / max(x1 - x0, 1e-9)
    height_px = int((y1 - y0) * scale) + 1
    worst = np.full((height_px, width_px), -1.0)
    columns = ((xs - x0) * scale).astype(int)
    rows = (height_px - 1 - ((ys - y0) * scale).astype(int))
    np.maximum.at(worst, (rows, columns), drops)

    # A hardened block reports one pin at its centre, which is drawn as a
    # square so that it shows.
    peak = drops.max()
    image = np.full((height_px, width_px, 3), 200, np.uint8)
    filled = worst >= 0
    for row, column in zip(*np.nonzero(filled)):
        around = filled[max(row - 3, 0):row + 4, max(column - 3, 0):column + 4]
        size = 6 if around.sum() == 1 else 0
        image[max(row - size, 0):row + size + 1, max(column - size, 0):column + size + 1] = \
            colour(worst[row, column] / peak if peak > 0 else 0.0)

    with open(out, "wb") as handle:
        handle.write(f"P6 {width_px} {height_px} 255\n".encode())
        handle.write(image.tobytes())
    reference = supply if supply > 0 else 0.7
    print(f"drop_map: {len(drops)} pins, worst drop {peak * 1000:.1f} mV "
          f"({100 * peak / reference:.2f}%) at x {xs[drops.argmax()]:.1f} y {ys[drops.argmax()]:.1f} um")


if __name__ == "__main__":
    main()
