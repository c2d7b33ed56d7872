#!/usr/bin/env python3
"""How often each clock gate's enable is high on a netlist simulation: writes the probe, then reads its counts."""

import argparse
import csv
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_graph import CLOCK_GATE, FLIP_FLOP, REGISTER_KIND, Netlist, NetlistError, read_lef_pins  # noqa: E402

BUCKETS = [(0.0, 0.10, "under 10%"), (0.10, 0.50, "10 to 50%"), (0.50, 0.90, "50 to 90%"), (0.90, 1.01, "over 90%")]
GATE_COLUMNS = ["gate", "level", "path", "instance", "cell", "registers", "members"]


def fail(message):
    print(f"enable_activity: {message}", file=sys.stderr)
    sys.exit(1)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def register_base(name):
    """A register's name without its bit and kind: g_lane[0].u_lane.u_regs.settings[12]$_SDFFE_PP0P_ -> ...settings"""
    return re.sub(r"(\[\d+\])?\$_\w+_$", "", name)


def probe(args):
    lef_pins = read_lef_pins(args.lef)
    gates = []
    for item in args.netlist:
        path, _, netlist_path = item.partition("=")
        if not netlist_path:
            fail(f"--netlist {item}: give PATH=NETLIST, PATH being the instance in the testbench")
        netlist = Netlist(Path(netlist_path), lef_pins)
        for name, (cell, pins) in sorted(netlist.instances.items()):
            if not CLOCK_GATE.match(cell):
                continue
            registers = sorted(load for net in pins.get("GCLK", []) for load, _ in netlist.loads.get(net, [])
                               if load and FLIP_FLOP.match(netlist.cell(load)))
            # Gates of something other than registers, such as the partition's own, are left out
            if registers:
                gates.append([f"g{len(gates) + 1}", netlist.module, path, name, cell, str(len(registers)),
                              " ".join(registers)])
    if not gates:
        fail("no clock gate drives a register in the netlists given")

    args.gates.parent.mkdir(parents=True, exist_ok=True)
    with open(args.gates, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(GATE_COLUMNS)
        writer.writerows(gates)

    lines = ["module gate_counter(input clk, input gclk, input se);",
             "  longint clocks = 0, pulses = 0, scan = 0;",
             "  logic clk_last = 1'bx, gclk_last = 1'bx;",
             "",
             "  // Only 0 to 1 counts, since the partition's clock is unknown until its domain comes up",
             "  always @(clk) begin",
             "    if (clk === 1'b1 && clk_last === 1'b0) begin",
             "      clocks++;",
             "      if (se === 1'b1) scan++;",
             "    end",
             "    clk_last = clk;",
             "  end",
             "",
             "  always @(gclk) begin",
             "    if (gclk === 1'b1 && gclk_last === 1'b0) pulses++;",
             "    gclk_last = gclk;",
             "  end",
             "endmodule",
             "",
             "module enable_probe;"]
    for gate, _, path, name, *_ in gates:
        instance = f"{path}.{escaped(name)}"
        lines.append(f"  gate_counter {gate} (.clk({instance}.CLK), .gclk({instance}.GCLK), .se({instance}.SE));")
    lines += ["", "  final begin"]
    for gate, *_ in gates:
        lines.append(f'    $display("ENABLE_PROBE {gate} %0d %0d %0d", {gate}.clocks, {gate}.pulses, {gate}.scan);')
    lines += ["  end", "endmodule", ""]
    args.probe.write_text("\n".join(lines))
    print(f"{len(gates)} clock gates, {sum(int(gate[5]) for gate in gates)} registers behind them")


def read_gates(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            if next(reader, None) != GATE_COLUMNS:
                fail(f"{path}: header is not {GATE_COLUMNS}")
            gates = {}
            for line, fields in enumerate(reader, 2):
                if len(fields) != len(GATE_COLUMNS):
                    fail(f"{path}:{line}: {len(fields)} fields, expected {len(GATE_COLUMNS)}")
                gates[fields[0]] = dict(zip(GATE_COLUMNS, fields))
                gates[fields[0]]["members"] = fields[6].split()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    return gates


def read_counts(path, gates):
    counts = {}
    try:
        with open(path, errors="replace") as handle:
            for line in handle:
                if line.startswith("ENABLE_PROBE "):
                    words = line.split()
                    if len(words) != 5 or words[1] not in gates:
                        fail(f"{path}: cannot read '{line.strip()}'")
                    counts[words[1]] = tuple(int(word) for word in words[2:])
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    missing = sorted(set(gates) - set(counts))
    if missing:
        fail(f"{path}: no count of {len(missing)} gates, first {missing[:3]}")
    return counts


def read_registers(items):
    """Release 1.1's power of each register and of its enable multiplexer, by level."""
    registers = {}
    for item in items:
        level, _, path = item.partition("=")
        try:
            with open(path, newline="") as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    registers[(level, row["register"])] = row
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        except KeyError:
            fail(f"{path}: no register column")
    return registers


def read_exceptions(path):
    patterns = []
    try:
        with open(path) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                if line:
                    patterns.append(line)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    return patterns


def describe(members):
    bases = defaultdict(int)
    for member in members:
        bases[register_base(member)] += 1
    parts = [f"{base} ({count})" if count > 1 else base for base, count in sorted(bases.items())]
    return ", ".join(parts[:2]) + (f" and {len(parts) - 2} more" if len(parts) > 2 else "")


def print_table(title, headings, rows, aligns):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    line = "  ".join("-" * width for width in widths)
    print(title)
    print(line)
    for row in [headings, None] + rows:
        if row is None:
            print(line)
            continue
        print("  ".join(str(value).ljust(width) if align == "l" else str(value).rjust(width)
                        for value, width, align in zip(row, widths, aligns)).rstrip())
    print(line)
    print()


def report(args):
    gates = read_gates(args.gates)
    counts = read_counts(args.log, gates)
    registers = read_registers(args.registers)
    earlier = {}
    if args.against:
        with open(args.against, newline="") as handle:
            earlier = {(row["level"], row["register"]): float(row["enable_high"])
                       for row in csv.DictReader(handle, delimiter="\t")}

    exceptions = read_exceptions(args.exceptions) if args.exceptions else []
    rows, per_register, agree, compared = [], [], 0, 0
    missing_power = 0
    for gate, info in gates.items():
        clocks, pulses, scan = counts[gate]
        if clocks == 0:
            fail(f"{info['instance']} saw no clock edge")
        if scan:
            fail(f"{info['instance']}: scan enable high in {scan} cycles, so its pulses do not show the enable")
        high = pulses / clocks
        members = info["members"]
        for member in members:
            key = (info["level"], member)
            per_register.append([info["level"], member, gate, info["instance"], f"{high:.4f}"])
            if key in earlier:
                compared += 1
                agree += abs(earlier[key] - high) <= 0.005
        counted = [member for member in members if (info["level"], member) not in earlier]
        if not counted:
            continue

        # Saving estimate
        # A gate costs what the partition's always-on gate draws, and loads its clock net like one more register.
        saving = 0.0
        shares = []
        for member in counted:
            row = registers.get((info["level"], member))
            if row is None:
                missing_power += 1
                continue
            clock_share = float(row["clock_net_mw"])
            shares.append(clock_share)
            saving += (float(row["internal_mw"]) + clock_share) * (1 - high) + float(row["multiplexer_mw"])
        if shares:
            saving -= args.gate_uw / 1e3 + sum(shares) / len(shares)
        rows.append({"gate": gate, "level": info["level"], "instance": info["instance"], "count": len(counted),
                     "high": high, "clocks": clocks, "saving": saving, "what": describe(counted),
                     "excepted": sum(any(fnmatch.fnmatchcase(register_base(member), pattern) for pattern in exceptions)
                                     for member in counted)})

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["level", "register", "gate", "instance", "enable_high"])
        writer.writerows(per_register)

    flops = sum(row["count"] for row in rows)
    if args.against:
        print(f"Registers gated in both netlists: {compared}, of which {agree} with the same enable share "
              f"within 0.5 points. The tables below count only the {flops} registers that the other "
              f"netlist ({args.against}) leaves ungated.")
        print()
    if missing_power:
        print(f"{missing_power} registers have no power in the release tables and add nothing to the saving.")
        print()

    table = []
    for low, high, label in BUCKETS:
        chosen = [row for row in rows if low <= row["high"] < high]
        table.append([label, len(chosen), sum(row["count"] for row in chosen),
                      f"{100 * sum(row['count'] for row in chosen) / max(1, flops):.1f}",
                      f"{sum(row['saving'] for row in chosen):.3f}"])
    table.append(["total", len(rows), flops, "100.0", f"{sum(row['saving'] for row in rows):.3f}"])
    print_table("Enable flip-flops by the share of cycles with the enable high",
                ["enable high", "gates", "flip-flops", "% of flip-flops", "saving mW"], table, "lrrrr")

    by_level = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for row in rows:
        entry = by_level[row["level"]]
        entry[0] += 1
        entry[1] += row["count"]
        entry[2] += row["count"] * row["high"]
        entry[3] += row["saving"]
    print_table("By level", ["level", "gates", "flip-flops", "mean enable high %", "saving mW"],
                [[level, gates_, count, f"{100 * weighted / max(1, count):.1f}", f"{saving:.3f}"]
                 for level, (gates_, count, weighted, saving) in sorted(by_level.items())], "lrrrr")

    if exceptions:
        listed = [row for row in rows if row["excepted"] == row["count"]]
        others = [row for row in rows if row["excepted"] == 0]
        mixed = [row for row in rows if 0 < row["excepted"] < row["count"]]
        print_table(f"By the exclusions of {args.exceptions}",
                    ["registers", "gates", "flip-flops", "mean enable high %", "saving mW"],
                    [[label, len(chosen), sum(row["count"] for row in chosen),
                      f"{100 * sum(row['count'] * row['high'] for row in chosen) / max(1, sum(row['count'] for row in chosen)):.1f}",
                      f"{sum(row['saving'] for row in chosen):.3f}"]
                     for label, chosen in (("listed", listed), ("not listed", others), ("some listed", mixed))],
                    "lrrrr")

    print_table("Every gate, by enable share",
                ["gate", "level", "flip-flops", "enable high %", "saving uW", "registers"],
                [[row["instance"], row["level"], row["count"], f"{100 * row['high']:.2f}",
                  f"{1e3 * row['saving']:.2f}", row["what"]]
                 for row in sorted(rows, key=lambda row: (-row["high"], row["level"], row["instance"]))],
                "llrrrl")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    make_probe = commands.add_parser("probe", help="write the probe module and the gate table")
    make_probe.add_argument("--netlist", action="append", required=True, metavar="PATH=NETLIST",
                            help="a level's netlist and its instance path in the testbench")
    make_probe.add_argument("--lef", type=Path, action="append", required=True)
    make_probe.add_argument("--probe", type=Path, required=True)
    make_probe.add_argument("--gates", type=Path, required=True)

    read = commands.add_parser("report", help="read the probe's counts from the simulation log")
    read.add_argument("--gates", type=Path, required=True)
    read.add_argument("--log", type=Path, required=True)
    read.add_argument("--registers", action="append", default=[], metavar="LEVEL=TSV",
                      help="release 1.1's register powers from power_breakdown.py --registers")
    read.add_argument("--gate-uw", type=float, default=1.35, help="power of one gate that runs every cycle")
    read.add_argument("--against", type=Path, help="per-register table of another run; its registers are left out")
    read.add_argument("--out", type=Path, required=True, help="per-register enable share")
    read.add_argument("--exceptions", type=Path, help="register patterns kept ungated, to count apart")

    args = parser.parse_args()
    try:
        probe(args) if args.command == "probe" else report(args)
    except NetlistError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
