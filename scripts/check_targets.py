#!/usr/bin/env python3
"""Final layouts against the targets that sign-off does not measure."""

import argparse
import re
import sys
from pathlib import Path

LEVELS = ("rxcfg_sc", "rxcfg")
CORNERS = ("slow", "fast")

# Requirements: SLVT share
SLVT_SHARE_MAX = 0.25

# Floorplan document, clock tree and routing: each tree is built to a skew
# bound of 20 ps, and the top balances the partition's registers against its
# own, so both spreads are held to that bound
SKEW_MAX_NS = 0.020


class Missing(Exception):
    pass


def read_report(path):
    if not path.is_file():
        raise Missing(f"no report {path}")
    values = {}
    for line in path.read_text().splitlines():
        found = re.match(r"(.*?)\s{2,}(\S.*)$", line.strip())
        if found:
            values[found.group(1)] = found.group(2)
    return values


def number(report, path, key, part=None):
    if key not in report:
        raise Missing(f"no line '{key}' in {path}")
    text = report[key]
    if part:
        found = re.search(r"([-\d.]+) " + part, text)
        if not found:
            raise Missing(f"no {part} in '{key}' of {path}")
        text = found.group(1)
    return float(text.split()[0])


def checks(build):
    rows = []

    # The die is fixed at the starting utilization, and sign-off's die-area
    # goal judges the outline, so utilization is not held here
    for level in LEVELS:
        path = build / level / "final" / "final.rpt"
        report = read_report(path)
        share = number(report, path, "share SL")
        rows.append((level, "SLVT share of cells", f"{share:.3f}", f"<= {SLVT_SHARE_MAX}",
                     share <= SLVT_SHARE_MAX))
        rows.append((level, "final utilization", f"{number(report, path, 'utilization'):.3f}",
                     "", None))
        path = build / level / "final" / "clock_tree.rpt"
        tree = read_report(path)
        for corner in CORNERS:
            spread = number(tree, path, f"{corner} register spread ns")
            rows.append((level, f"{corner} register skew (ns)", f"{spread:.3f}", f"<= {SKEW_MAX_NS}",
                         spread <= SKEW_MAX_NS))
            insertion = number(tree, path, f"{corner} register insertion ns", "mean")
            rows.append((level, f"{corner} register insertion (ns)", f"{insertion:.3f}", "", None))

    path = build / "rxcfg" / "final" / "clock_balance.rpt"
    balance = read_report(path)
    for corner in CORNERS:
        top = number(balance, path, f"{corner} top registers ns", "mean")
        partition = number(balance, path, f"{corner} partition registers ns")
        offset = partition - top
        rows.append(("rxcfg", f"{corner} partition registers after top (ns)", f"{offset:+.3f}",
                     f"within {SKEW_MAX_NS}", abs(offset) <= SKEW_MAX_NS))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path, help="build folder holding both levels")
    arguments = parser.parse_args()

    try:
        rows = checks(arguments.build)
    except Missing as error:
        print(f"check_targets: FAIL, {error}")
        return 1

    for level, name, value, target, passed in rows:
        label = {True: "pass", False: "MISS", None: ""}[passed]
        print(f"{label:5} {level:9} {name:40} {value:>8}  {target}".rstrip())
    judged = [row for row in rows if row[4] is not None]
    misses = sum(1 for row in judged if not row[4])
    print(f"check_targets: {'PASS' if misses == 0 else 'FAIL'}, {len(judged) - misses} of {len(judged)} met")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
