#!/usr/bin/env python3
"""Figures of the last netlist simulations, as the run records quote them."""

import collections
import pathlib
import re
import sys

RUNS = ("reset_x", "clamp_x", "bist", "bist_fault",
        "selftest_clamp", "selftest_reset", "selftest_bist", "selftest_format")

# Bench lines worth quoting, besides the verdict
QUOTED = re.compile(r"^(vectors:|clamp_x:|bist:|ERROR)")


def clamp_groups(path):
    gates = collections.Counter()
    for line in path.read_text().splitlines():
        match = re.search(r"\\u_clamp_(\w+)\.g_bit\[\d+\]\.u_and \.A\)", line)
        if match:
            gates[match.group(1)] += 1
    return gates


def report(folder):
    log = folder / "run.log"
    if not log.exists():
        return False
    status = (folder / "status").read_text().strip() if (folder / "status").exists() else "?"
    print(f"{folder.name} (exit {status})")
    inputs = folder / "inputs.txt"
    if inputs.exists():
        for line in inputs.read_text().splitlines():
            print(f"  {line}")
    errors = 0
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("ERROR"):
            errors += 1
            if errors > 3:
                continue
        if QUOTED.match(line) or re.search(r": (PASS|FAIL)", line) or "stuck at" in line:
            print(f"  | {line}")
    if errors > 3:
        print(f"  | ... {errors} ERROR lines in all")
    gates = folder / "clamp_gates.svh"
    if folder.name == "clamp_x" and gates.exists():
        groups = clamp_groups(gates)
        listed = ", ".join(f"{name} {count}" for name, count in sorted(groups.items()))
        print(f"  clamp gates watched: {sum(groups.values())} ({listed}), "
              "each at its input and its output")
    return True


def main():
    base = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/netsim")
    found = [report(base / name) for name in RUNS]
    if not any(found):
        sys.exit(f"no netlist simulation under {base}")


if __name__ == "__main__":
    main()
