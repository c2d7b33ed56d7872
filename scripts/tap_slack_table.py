#!/usr/bin/env python3
"""Table of the slack through the ECO's tapped nets before and after, and through its new nets."""

import sys
from pathlib import Path


def read(path):
    table = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3:
            table[words[0]] = (float(words[1]), words[2])
        elif len(words) == 2 and words[1] in ("absent", "untimed"):
            table[words[0]] = (None, words[1])
        else:
            sys.exit(f"tap_slack_table: {path}:{number}: cannot read '{line}'")
    if not table:
        sys.exit(f"tap_slack_table: {path} is empty")
    return table


def main():
    for folder in map(Path, sys.argv[1:]):
        before = read(folder / "tap_slack_before.txt")
        after = read(folder / "tap_slack_after.txt")
        new = read(folder / "new_slack.txt")
        print(f"{folder.name}: tapped nets, worst setup slack at SS through each (ps)")
        worst = None
        for net in sorted(before):
            old, _ = before[net]
            now, endpoint = after.get(net, (None, "missing"))
            if old is None or now is None:
                print(f"  {net:28s} {before[net][1]:>8s} {after.get(net, (0, 'missing'))[1]:>8s}")
                continue
            print(f"  {net:28s} {old:8.1f} {now:8.1f} {now - old:+7.1f}  {endpoint}")
            worst = now if worst is None else min(worst, now)
        newest = [value for value, _ in new.values() if value is not None]
        print(f"{folder.name}: worst through tapped nets after {worst:.1f} ps; "
              f"new nets {len(new)}, worst {min(newest):.1f} ps")


if __name__ == "__main__":
    main()
