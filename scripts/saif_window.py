#!/usr/bin/env python3
"""SAIF files of the BIST windows of a simulation, counted from the window's start."""

import argparse
import re
import sys
from pathlib import Path

UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
EDGE = re.compile(r"^bist_power: window (\d+) (opens|closes) at ([0-9.]+) ns$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
TIMESCALE = re.compile(r"^\(TIMESCALE (\d+)(fs|ps|ns|us)\)$")
NET = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\)(.*\(TC (\d+)\)\)\s*)$")


def fail(message):
    print(f"saif_window: FAIL {message}")
    return 1


def read_windows(log):
    windows = {}
    for line in log.read_text().splitlines():
        match = EDGE.match(line)
        if match:
            number, edge, time = int(match[1]), match[2], float(match[3])
            windows.setdefault(number, {})[edge] = time
    return windows


def shift(raw, fixed, opens, net):
    """Rewrite one dump closed at the end of its window.

    Verilator's writer counts DURATION and T0 from time 0 even when the dump
    opens later. T1 and TC count from the open, so DURATION and T0 lose the
    time before it.
    """
    lines = raw.read_text().splitlines()
    scale = None
    start = None
    duration = None
    nets = 0
    window_high = None
    out = []
    for number, line in enumerate(lines, start=1):
        stripped = line.strip()
        if stripped.startswith("(TIMESCALE"):
            match = TIMESCALE.match(stripped)
            if not match:
                raise ValueError(f"{raw}:{number}: unparsed line {stripped}")
            scale = int(match[1]) * UNITS[match[2]]
            start = round(opens / scale)
        elif stripped.startswith("(DURATION"):
            match = DURATION.match(stripped)
            if not match or start is None:
                raise ValueError(f"{raw}:{number}: unparsed line {stripped}")
            duration = int(match[1]) - start
            if duration <= 0:
                raise ValueError(f"{raw}: DURATION {match[1]} ends before the window opens")
            line = f"(DURATION {duration})"
        elif "(T0 " in line:
            match = NET.match(line)
            if not match or duration is None:
                raise ValueError(f"{raw}:{number}: unparsed line {stripped}")
            low, high = int(match[3]) - start, int(match[4])
            if low < 0 or low + high != duration:
                raise ValueError(f"{raw}:{number}: T0 and T1 do not add up to the window")
            if match[2] == net:
                window_high = high
            nets += 1
            line = f"{match[1]}{match[2]} (T0 {low}) (T1 {high}){match[5]}"
        out.append(line)
    if not nets:
        raise ValueError(f"{raw}: no nets")
    # the window net is high over exactly the dumped interval
    if window_high is None:
        raise ValueError(f"{raw}: no net {net}")
    if window_high != duration:
        raise ValueError(f"{raw}: {net} is high for {window_high} of {duration} units")
    fixed.write_text("\n".join(out) + "\n")
    return duration * scale, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", type=Path, required=True, help="log of the simulation")
    parser.add_argument("--raw", required=True, help="prefix of the dumped files")
    parser.add_argument("--out", required=True, help="prefix of the files written")
    parser.add_argument("--net", required=True, help="the window net as the SAIF names it")
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
    args = parser.parse_args()

    if not args.log.is_file():
        return fail(f"{args.log} is missing")
    windows = read_windows(args.log)
    if not windows:
        return fail(f"no BIST window in {args.log}")
    failed = 0
    for number in sorted(windows):
        edges = windows[number]
        if "closes" not in edges:
            failed |= fail(f"window {number} opens at {edges['opens']:.3f} ns and never closes")
            continue
        raw = Path(f"{args.raw}{number}.saif")
        if not raw.is_file():
            failed |= fail(f"{raw} is missing")
            continue
        try:
            length, nets = shift(raw, Path(f"{args.out}{number}.saif"), edges["opens"], args.net)
        except ValueError as error:
            failed |= fail(str(error))
            continue
        print(f"saif_window: window {number} from {edges['opens']:.3f} to {edges['opens'] + length:.3f} ns "
              f"({length / args.period:.0f} core cycles), {nets} nets")
    return failed


if __name__ == "__main__":
    sys.exit(main())
