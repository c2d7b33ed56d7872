#!/usr/bin/env python3
"""Holds the top's supply sources to those of a released sign-off configuration."""

import argparse
import sys
import tomllib
from collections import Counter


def read_sources(path, table):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except FileNotFoundError:
        sys.exit(f"FAIL {path}: missing")
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"FAIL {path}: cannot be parsed ({error})")

    for key in table:
        data = data.get(key) if isinstance(data, dict) else None
    sources = data.get("sources") if isinstance(data, dict) else None
    where = ".".join(table + ["sources"])
    if not isinstance(sources, dict) or not sources:
        sys.exit(f"FAIL {path}: no {where} table")

    # Points at 1 nm, as layer, x and y
    nets = {}
    for net, points in sources.items():
        if not isinstance(points, list):
            sys.exit(f"FAIL {path}: {where}.{net} is no list of points")
        nets[net] = Counter()
        for point in points:
            if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, float)) for value in point[1:])):
                sys.exit(f"FAIL {path}: {where}.{net} has {point!r}, not [layer, x, y]")
            nets[net][(point[0], round(point[1] * 1000), round(point[2] * 1000))] += 1
    return nets


def describe(point):
    layer, x, y = point
    return f"{layer} ({x / 1000:.3f}, {y / 1000:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", help="sources.toml of the top's grid stage")
    parser.add_argument("--release", required=True, help="sign-off configuration of the released top")
    args = parser.parse_args()

    new = read_sources(args.sources, [])
    old = read_sources(args.release, ["power"])

    faults = []
    for net in sorted(old.keys() - new.keys()):
        faults.append(f"{net}: net of the release is missing")
    for net in sorted(new.keys() - old.keys()):
        faults.append(f"{net}: net is not in the release")
    for net in sorted(old.keys() & new.keys()):
        for point in sorted((old[net] - new[net]).elements()):
            faults.append(f"{net}: {describe(point)} of the release is missing")
        for point in sorted((new[net] - old[net]).elements()):
            faults.append(f"{net}: {describe(point)} is not in the release")

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        noun = "difference" if len(faults) == 1 else "differences"
        print(f"{args.sources}: {len(faults)} {noun} from {args.release}")
        return 1
    points = sum(sum(counts.values()) for counts in new.values())
    print(f"PASS {args.sources}: {len(new)} nets and {points} points as in {args.release}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
