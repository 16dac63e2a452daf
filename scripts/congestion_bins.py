#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_bins.py
# Overflowed global-route cells of a congestion report, by direction and x
# ----------------------------------------------------------------------------
"""Read a global router congestion report and print the overflowed cells by
direction and by x band, so that two floorplans can be compared."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--band", type=float, default=10.0, help="x band in um")
    args = parser.parse_args()

    kind = None
    cells = []
    with open(args.report) as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r"violation type: (Horizontal|Vertical) congestion$", line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"comment: capacity:(\d+) usage:(\d+) overflow:(\d+)$", line)
            if match:
                overflow = int(match.group(3))
                continue
            match = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                if kind is None:
                    sys.exit(f"congestion_bins: bbox without a type: {line}")
                x = (float(match.group(1)) + float(match.group(3))) / 2
                cells.append((kind, x, overflow))
                kind = None
                continue
            if line.startswith(("srcs:", "violation type:")) or not line:
                if line.startswith("violation type:"):
                    sys.exit(f"congestion_bins: unknown type: {line}")
                continue
            sys.exit(f"congestion_bins: unparsed line: {line}")

    total = sum(o for _, _, o in cells)
    print(f"{len(cells)} cells over, overflow {total}")
    for direction in ("Horizontal", "Vertical"):
        print(f"  {direction}: {sum(1 for k, _, _ in cells if k == direction)} cells")
    bands = {}
    for _, x, o in cells:
        band = int(x // args.band)
        bands[band] = bands.get(band, 0) + 1
    for band in sorted(bands):
        low = band * args.band
        print(f"  x {low:6.1f} to {low + args.band:6.1f}: {bands[band]:5d} cells ({100.0 * bands[band] / len(cells):4.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
