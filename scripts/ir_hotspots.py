#!/usr/bin/env python3
"""IR hot spots of each rail from sign-off's static drop analysis."""

import argparse
import csv
import math
import sys
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"ir_hotspots: FAIL {message}")
    return 1


def read_rail(path, ground, supply):
    points = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            raise ValueError(f"{path}: header {header} is not {HEADER}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line {','.join(row)}")
            if not all(map(math.isfinite, (x, y, volts))):
                raise ValueError(f"{path}:{number}: unparsed line {','.join(row)}")
            # filler cells sit on the rails but draw nothing
            if row[0].startswith("FILLER_"):
                continue
            drop = volts if ground else supply - volts
            points.append((drop, x, y, row[0]))
    if not points:
        raise ValueError(f"{path}: no pins")
    return points


def hot_spots(points, tile, count):
    tiles = {}
    for drop, x, y, instance in points:
        key = (int(x // tile), int(y // tile))
        worst, pins, name = tiles.get(key, (-math.inf, 0, ""))
        if drop > worst:
            worst, name = drop, instance
        tiles[key] = (worst, pins + 1, name)
    ranked = sorted(tiles.items(), key=lambda item: -item[1][0])
    return ranked[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground", nargs="*", default=["VSS"])
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--limit", type=float, default=1.6, help="drop limit in percent of the supply")
    parser.add_argument("--tile", type=float, default=100.0, help="hot-spot tile in um")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    failures = 0
    for rail in args.rails:
        path = Path(args.ir) / f"{rail}.voltage.csv"
        if not path.is_file():
            failures += fail(f"{rail}: {path} is missing")
            continue
        try:
            points = read_rail(path, rail in args.ground, args.supply)
        except (OSError, ValueError) as error:
            failures += fail(f"{rail}: {error}")
            continue

        drop, x, y, instance = max(points)
        percent = 100.0 * drop / args.supply
        print(f"{rail}: {len(points)} pins, worst drop {1000 * drop:.2f} mV ({percent:.3f}%) "
              f"at {instance} ({x:.1f}, {y:.1f})")
        print(f"{rail}: hot spots in {args.tile:.0f} um tiles")
        print(f"  {'tile centre (um)':>20}  {'drop (mV)':>9}  {'pins':>5}  worst pin")
        for (column, row), (worst, pins, name) in hot_spots(points, args.tile, args.count):
            centre = f"{(column + 0.5) * args.tile:.0f}, {(row + 0.5) * args.tile:.0f}"
            print(f"  {centre:>20}  {1000 * worst:9.2f}  {pins:5d}  {name}")
        if percent > args.limit:
            failures += fail(f"{rail}: drop {percent:.3f}% is above {args.limit}%")

    if failures:
        return 1
    print(f"ir_hotspots: PASS every rail within {args.limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
