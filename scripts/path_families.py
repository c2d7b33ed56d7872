#!/usr/bin/env python3
"""Failing timing paths of an OpenSTA path report, grouped into families.

A family is a start and an end with lane numbers and bit indices taken out.
For each it prints the number of failing paths, the worst slack, and the start,
end and logic depth (cells between the start and the end) of the worst path.
"""

import argparse
import re
import sys

INDEX = re.compile(r"\[\d+\]")
LANE = re.compile(r"g_lane\[\d\]\.")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+")


def family_name(point):
    point = SUFFIX.sub("", point.split(" ")[0])
    return INDEX.sub("", LANE.sub("", point))


OUTPUT = re.compile(r"^\s*\d+\s+[\d.]+\s+[\d.]+\s+-?[\d.]+\s+-?[\d.]+ [\^v] (\S+) \((\S+)\)")


def read_paths(path):
    """Start, end, slack and depth of every path of the report."""
    paths = []
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "end": None, "cells": 0, "slack": None, "launched": False, "port": False}
            elif current is None:
                continue
            elif line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif "data arrival time" in line:
                current["launched"] = None
            elif current["launched"] is False and f" {current['start']} (in)" in line:
                current["launched"] = True
                current["port"] = True
            elif current["launched"] is False and f" {current['start']}/" in line:
                current["launched"] = True
            elif current["launched"] and OUTPUT.match(line):
                current["cells"] += 1
            elif line.strip().endswith(("(VIOLATED)", "(MET)")):
                current["slack"] = float(line.split()[0])
                # A register's own output is not logic depth
                if not current["port"]:
                    current["cells"] = max(current["cells"] - 1, 0)
                paths.append(current)
                current = None
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="+", help="report_checks output with full paths")
    parser.add_argument("--limit", type=float, default=0.0, help="slack in ps below which a path counts")
    arguments = parser.parse_args()

    families = {}
    read = 0
    for report in arguments.report:
        paths = read_paths(report)
        if not paths:
            sys.exit(f"path_families: no paths read from {report}")
        read += len(paths)
        for path in paths:
            if path["slack"] >= arguments.limit:
                continue
            key = (family_name(path["start"]), family_name(path["end"]))
            entry = families.setdefault(key, {"count": 0, "worst": path})
            entry["count"] += 1
            if path["slack"] < entry["worst"]["slack"]:
                entry["worst"] = path

    print(f"{read} paths read, {sum(e['count'] for e in families.values())} below {arguments.limit} ps")
    for (start, end), entry in sorted(families.items(), key=lambda item: item[1]["worst"]["slack"]):
        worst = entry["worst"]
        print(f"{worst['slack']:8.1f} ps  {entry['count']:3d} paths  depth {worst['cells']:2d}  {start} -> {end}")
        print(f"{'':33}worst {worst['start']} -> {worst['end']}")


if __name__ == "__main__":
    main()
