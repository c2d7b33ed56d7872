#!/usr/bin/env python3
"""Splits a sign-off run's power by unit and by cell kind, from its instance powers and the level's final netlist."""

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_graph import (BUFFER, CLOCK_GATE, FLIP_FLOP, INVERTER, MEMORY, PHYSICAL, REGISTER_KIND, TIE,  # noqa: E402
                           Netlist, NetlistError, read_lef_pins)

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
TSV_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

SOUTH_BAND = "south band"
EAST = "east strip"
CLAMPS = "clamps"
MEMORIES = "memories"
PARTITION = "partition (u_sc)"
PHYSICAL_UNIT = "tap and fill cells"
UNASSIGNED = "unassigned"

# Units by instance name
# The partition holds lanes 1 to 3 as g_lane[0] to g_lane[2].
NAME_UNITS = {
    "rxcfg_sc": [
        (re.compile(r"^g_lane\[(\d+)\]\."), lambda match: f"lane {int(match.group(1)) + 1}"),
    ],
    "rxcfg": [
        (re.compile(r"^u_lane0\."), lambda match: "lane 0"),
        (re.compile(r"^u_east"), lambda match: EAST),
        (re.compile(r"^u_(regs|bridge|domain|ingress|strobe|core_reset|cfg_reset|sc_clock_gate)\."),
         lambda match: SOUTH_BAND),
        (re.compile(r"^u_clamp_"), lambda match: CLAMPS),
        (re.compile(r"^u_sc$"), lambda match: PARTITION),
    ],
}

# Units of the ports
LANE_BUSES = {"dmap_data", "dscr_data", "ldpc_data", "dmap_valid", "dscr_valid", "ldpc_valid",
              "grant_valid", "grant_ready", "lane_available", "lane_idle"}


def port_unit(module, port, widths):
    base = re.sub(r"\[\d+\]$", "", port)
    bit = re.search(r"\[(\d+)\]$", port)
    if module == "rxcfg_sc":
        if base in LANE_BUSES and bit:
            return f"lane {int(bit.group(1)) // (widths[base] // 3) + 1}"
        if base.startswith("reg_"):
            return "rxcfg_sc own logic"
        return None
    if base.startswith(("dmap_", "dscr_", "ldpc_")):
        return EAST
    if base.startswith(("cfg_", "grant_", "strobe_", "rst_")) or base == "test_mode":
        return SOUTH_BAND
    return None


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(run):
    path = run / "report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return report


def read_instances(run):
    path = run / "power" / "instances.tsv"
    rows = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != TSV_COLUMNS:
                fail(f"{path}: header {header} is not {TSV_COLUMNS}")
            for line, fields in enumerate(reader, 2):
                if len(fields) != len(TSV_COLUMNS):
                    fail(f"{path}:{line}: {len(fields)} fields, expected {len(TSV_COLUMNS)}")
                try:
                    values = [float(field) for field in fields[2:]]
                except ValueError:
                    fail(f"{path}:{line}: a power that is no number: {fields[2:]}")
                if fields[0] in rows:
                    fail(f"{path}:{line}: instance {fields[0]} appears twice")
                if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                    fail(f"{path}:{line}: internal, switching and leakage do not add up to the total")
                rows[fields[0]] = (fields[1], [value * 1e3 for value in values])
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not rows:
        fail(f"{path}: no instance")
    return rows


def majority(votes):
    if not votes:
        return None
    counts = Counter(votes)
    return max(sorted(counts), key=lambda unit: counts[unit])


def assign_units(netlist):
    """Unit of every instance: by name where the name tells, else by the units its outputs reach, else by its inputs."""
    module = netlist.module
    rules = NAME_UNITS[module]
    widths = {name: abs(msb - lsb) + 1 for name, (msb, lsb) in netlist.buses.items()}
    own = f"{module} own logic"

    named = {}
    for name, (cell, _) in netlist.instances.items():
        for pattern, unit in rules:
            match = pattern.search(name)
            if match:
                named[name] = unit(match)
                break
        else:
            if REGISTER_KIND.search(name) and "." not in name:
                named[name] = own

    port_units = {port: port_unit(module, port, widths) for port in netlist.ports}

    # Units of the loads
    downstream = dict(named)
    for start in netlist.instances:
        if start in downstream:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if name in downstream:
                stack.pop()
                continue
            pending = [load for _, (load, _) in netlist.fanout(name)
                       if load is not None and load not in downstream and load != name]
            pending = [load for load in pending if load not in stack]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            votes = []
            for _, (load, pin) in netlist.fanout(name):
                unit = port_units.get(pin) if load is None else downstream.get(load)
                if unit and unit != PARTITION:
                    votes.append(unit)
            downstream[name] = majority(votes)

    # Buffers into the partition reach no unit, so they take their drivers' unit.
    units = dict(downstream)
    changed = True
    while changed:
        changed = False
        for name in netlist.instances:
            if units.get(name):
                continue
            votes = []
            for net in netlist.inputs.get(name, []):
                driver, pin = netlist.driver.get(net, (None, None))
                unit = port_units.get(pin) if driver is None else units.get(driver)
                if unit and unit != PARTITION:
                    votes.append(unit)
            if votes:
                units[name] = majority(votes)
                changed = True
    return {name: units.get(name) or UNASSIGNED for name in netlist.instances}


def clock_tree(netlist, clock_ports):
    """Buffers and inverters on the nets from the clock ports and from every clock gate's output."""
    roots = list(clock_ports)
    roots += [net for name, (cell, _) in netlist.instances.items() if CLOCK_GATE.match(cell)
              for net in netlist.outputs.get(name, [])]
    cells, seen, nets = set(), set(), list(roots)
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, _ in netlist.loads.get(net, []):
            if load is not None and (BUFFER.match(netlist.cell(load)) or INVERTER.match(netlist.cell(load))):
                cells.add(load)
                nets.extend(netlist.outputs.get(load, []))
    return cells


def has_enable(kind):
    return kind.split("_")[0].endswith("E")


def through_buffers(netlist, net, forward):
    """Nets reached from net through buffers only, net included."""
    nets, reached = [net], {net}
    while nets:
        current = nets.pop()
        if forward:
            nexts = [load for load, _ in netlist.loads.get(current, []) if load and BUFFER.match(netlist.cell(load))]
        else:
            driver = netlist.driver_of(current)
            nexts = [driver] if driver and BUFFER.match(netlist.cell(driver)) else []
        for cell in nexts:
            for follow in (netlist.outputs.get(cell, []) if forward else netlist.inputs.get(cell, [])):
                if follow not in reached:
                    reached.add(follow)
                    nets.append(follow)
    return reached


def enable_muxes(netlist):
    """The D-side cell of every enable flip-flop that also reads the flip-flop's own output.

    Buffers between that cell and D, and on the way back from QN, are passed over, since the
    layout adds them for hold and load. One inverter may stand on the way back."""
    muxes = {}
    found = {"enable flip-flops": 0, "multiplexer driving D": 0, "multiplexer behind buffers": 0,
             "not identified": 0}
    for name, (cell, pins) in netlist.instances.items():
        kind = REGISTER_KIND.search(name)
        if not FLIP_FLOP.match(cell) or not kind or not has_enable(kind.group(1)):
            continue
        found["enable flip-flops"] += 1
        own = set()
        for pin in ("QN", "Q"):
            for net in pins.get(pin, []):
                for reached in through_buffers(netlist, net, forward=True):
                    own.add(reached)
                    for load, _ in netlist.loads.get(reached, []):
                        if load and INVERTER.match(netlist.cell(load)):
                            for inverted in netlist.outputs.get(load, []):
                                own |= through_buffers(netlist, inverted, forward=True)

        candidate, buffered = None, False
        for net in pins.get("D", []):
            driver = netlist.driver_of(net)
            while driver and BUFFER.match(netlist.cell(driver)):
                buffered = True
                driver = netlist.driver_of(netlist.inputs[driver][0])
            candidate = driver
        if candidate and not FLIP_FLOP.match(netlist.cell(candidate)) \
                and own & set(netlist.inputs.get(candidate, [])):
            muxes[candidate] = name
            found["multiplexer behind buffers" if buffered else "multiplexer driving D"] += 1
        else:
            found["not identified"] += 1
    return muxes, found


def cell_kind(name, cell, unit, clock_cells, muxes, partition_cell):
    if MEMORY.match(cell):
        return "memories"
    if cell == partition_cell:
        return PARTITION
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if FLIP_FLOP.match(cell):
        return "flip-flops"
    if PHYSICAL.match(cell):
        return PHYSICAL_UNIT
    if TIE.match(cell) or "spare" in name:
        return "tie and spare cells"
    if name in clock_cells:
        return "clock tree buffers and inverters"
    if name in muxes:
        return "enable multiplexers"
    if BUFFER.match(cell) and unit == EAST:
        return "east strip repeaters"
    if BUFFER.match(cell):
        return "data buffers (hold, repair, ports)"
    return "datapath gates"


KIND_ORDER = ["clock tree buffers and inverters", "clock gates", "flip-flops", "enable multiplexers",
              "datapath gates", "data buffers (hold, repair, ports)", "east strip repeaters",
              "tie and spare cells", "tap and fill cells", "memories", PARTITION]
UNIT_ORDER = ["lane 0", "lane 1", "lane 2", "lane 3", EAST, SOUTH_BAND, CLAMPS, "rxcfg own logic",
              "rxcfg_sc own logic", MEMORIES, PARTITION, PHYSICAL_UNIT, UNASSIGNED]


def print_table(title, headings, rows, aligns):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    print(title)
    line = "  ".join("-" * width for width in widths)
    print(line)
    for row in [headings, None] + rows:
        if row is None:
            print(line)
            continue
        print("  ".join(str(value).ljust(width) if align == "l" else str(value).rjust(width)
                        for value, width, align in zip(row, widths, aligns)).rstrip())
    print(line)
    print()


def power_table(title, name, groups, order, total):
    rows = []
    for group in sorted(groups, key=lambda key: (order.index(key) if key in order else len(order), key)):
        count, internal, switching, leakage, extra = groups[group]
        rows.append([group, count, f"{internal:.2f}", f"{switching:.2f}", f"{leakage:.2f}", f"{extra:.2f}",
                     f"{internal + switching + leakage + extra:.2f}",
                     f"{100 * (internal + switching + leakage + extra) / total:.1f}"])
    sums = [sum(groups[group][index] for group in groups) for index in range(5)]
    rows.append(["total", sums[0], *(f"{value:.2f}" for value in sums[1:]), f"{sum(sums[1:]):.2f}", "100.0"])
    print_table(title, [name, "instances", "internal", "switching", "leakage", "spec/run", "total mW", "%"],
                rows, "lrrrrrrr")
    return sum(sums[1:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder, with report.json and power/instances.tsv")
    parser.add_argument("--netlist", type=Path, required=True, help="the level's final netlist")
    parser.add_argument("--synth", type=Path, required=True, help="the level's synthesized netlist")
    parser.add_argument("--lef", type=Path, action="append", required=True,
                        help="LEF views of the cells, the memories and the partition")
    parser.add_argument("--partition", type=Path,
                        help="the partition's sign-off run, whose power the top counts for u_sc")
    parser.add_argument("--memory-w", action="append", default=[], metavar="CELL=W",
                        help="a memory's power by the specification, which sign-off adds to the instances' own")
    parser.add_argument("--registers", type=Path, help="write each flip-flop's power and multiplexer here")
    args = parser.parse_args()

    memory_mw = {}
    for item in args.memory_w:
        cell, _, value = item.partition("=")
        try:
            memory_mw[cell] = float(value) * 1e3
        except ValueError:
            fail(f"--memory-w {item}: no number")

    for path in [args.netlist, args.synth] + args.lef:
        if not path.is_file():
            fail(f"{path}: no such file")
    report = read_report(args.run)
    figures = report["figures"]
    powers = read_instances(args.run)

    try:
        lef_pins = read_lef_pins(args.lef)
        netlist = Netlist(args.netlist, lef_pins)
        synthesized = Netlist(args.synth, lef_pins)
    except NetlistError as error:
        fail(str(error))
    if netlist.module not in NAME_UNITS:
        fail(f"{args.netlist}: module {netlist.module} is neither level of this design")
    if synthesized.module != netlist.module:
        fail(f"{args.synth} holds {synthesized.module}, the final netlist {netlist.module}")

    only_tsv = sorted(set(powers) - set(netlist.instances))
    only_netlist = sorted(set(netlist.instances) - set(powers))
    if only_tsv or only_netlist:
        fail(f"instances.tsv and {args.netlist} differ: {len(only_tsv)} instances only in the table "
             f"(first {only_tsv[:3]}), {len(only_netlist)} only in the netlist (first {only_netlist[:3]})")

    # Memories and the partition
    extra = {}
    partition_cell = None
    for name, (cell, _) in netlist.instances.items():
        if MEMORY.match(cell):
            if cell not in memory_mw:
                fail(f"no specification power for memory {cell} ({name}); give --memory-w {cell}=W")
            extra[name] = memory_mw[cell]
        elif cell == "rxcfg_sc":
            partition_cell = cell
            if not args.partition:
                fail(f"{args.netlist} holds the partition as {name}: give its sign-off run with --partition")
            extra[name] = read_report(args.partition)["figures"]["power_mw"]

    clock_ports = sorted(match.group(1) for key in figures
                         for match in [re.fullmatch(r"period_(\w+)_ns", key)] if match)
    missing = [port for port in clock_ports if port not in netlist.ports]
    if not clock_ports or missing:
        fail(f"clock ports {missing or 'none'} of report.json's period figures are not in {args.netlist}")

    units = assign_units(netlist)
    clock_cells = clock_tree(netlist, clock_ports)
    muxes, found = enable_muxes(netlist)

    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    kinds = {}
    for name, (cell, (internal, switching, leakage, _)) in powers.items():
        unit = units[name]
        if MEMORY.match(cell):
            unit = MEMORIES
        elif PHYSICAL.match(cell):
            unit = PHYSICAL_UNIT
        elif cell == partition_cell:
            unit = PARTITION
        kind = cell_kind(name, netlist.cell(name), units[name], clock_cells, muxes, partition_cell)
        kinds[name] = kind
        for table, key in ((by_unit, unit), (by_kind, kind)):
            row = table[key]
            row[0] += 1
            row[1] += internal
            row[2] += switching
            row[3] += leakage
            row[4] += extra.get(name, 0.0)

    total = figures["power_mw"]
    print(f"Power of sign-off run {report.get('name', args.run.name)} ({netlist.module}), "
          f"workload of {figures.get('workload_ns', 0):.1f} ns")
    print()
    print_table("Report figures", ["figure", "mW"], [[name, f"{figures[name]:.2f}"] for name in FIGURES], "lr")

    instance_mw = sum(values[3] for _, values in powers.values())
    memories_mw = sum(value for name, value in extra.items() if MEMORY.match(netlist.cell(name)))
    partition_mw = sum(value for name, value in extra.items() if netlist.cell(name) == partition_cell)
    print(f"instances {instance_mw:.2f} mW + memories by the specification {memories_mw:.2f} mW"
          + (f" + partition run {partition_mw:.2f} mW" if partition_cell else "")
          + f" = {instance_mw + memories_mw + partition_mw:.2f} mW; report power_mw {total:.2f} mW")
    print()

    sums = {
        "unit": power_table("By unit (spec/run: memories by the specification, the partition by its own run)",
                            "unit", by_unit, UNIT_ORDER, total),
        "cell kind": power_table("By cell kind", "cell kind", by_kind, KIND_ORDER, total),
    }

    print_table("Enable multiplexers, found from each enable flip-flop's D and its own QN",
                ["flip-flops", "count"], [[key, value] for key, value in found.items()], "lr")

    register_rows = register_kinds(synthesized)
    print_table(f"Flip-flops by register kind in {args.synth}",
                ["unit", "enable + sync reset", "enable", "sync reset", "plain", "other", "total"],
                register_rows, "lrrrrrr")

    if args.registers:
        write_registers(args.registers, netlist, powers, units, muxes)

    bad = [split for split, value in sums.items() if abs(value - total) > 0.005]
    for split, value in sums.items():
        print(f"split by {split}: {value:.4f} mW against power_mw {total:.4f} mW"
              + (" MISMATCH" if split in bad else ""))
    if bad:
        fail(f"the split by {' and '.join(bad)} does not add up to the report's power_mw")


def register_kinds(netlist):
    """Flip-flops of a synthesized netlist by unit and register kind, from their names."""
    units = assign_units(netlist)
    counts = defaultdict(Counter)
    for name, (cell, _) in netlist.instances.items():
        if not FLIP_FLOP.match(cell):
            continue
        match = REGISTER_KIND.search(name)
        kind = match.group(1) if match else ""
        enable, sync = has_enable(kind), kind.startswith("SDFF")
        if not match or not re.match(r"S?DFFE?_", kind) or re.match(r"DFFE?_[PN][PN][01]", kind):
            column = "other"
        elif enable and sync:
            column = "enable + sync reset"
        elif enable:
            column = "enable"
        elif sync:
            column = "sync reset"
        else:
            column = "plain"
        counts[units[name]][column] += 1
        counts["total"][column] += 1
    columns = ["enable + sync reset", "enable", "sync reset", "plain", "other"]
    order = UNIT_ORDER + ["total"]
    return [[unit] + [counts[unit][column] for column in columns] + [sum(counts[unit].values())]
            for unit in sorted(counts, key=lambda key: (order.index(key) if key in order else len(order) - 1, key))]


def write_registers(path, netlist, powers, units, muxes):
    mux_of = {register: mux for mux, register in muxes.items()}
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("register\tunit\tkind\tflip_flop_mw\tinternal_mw\tclock_net_mw\tmultiplexer\tmultiplexer_mw\n")
        for name, (cell, pins) in sorted(netlist.instances.items()):
            if not FLIP_FLOP.match(cell):
                continue
            kind = REGISTER_KIND.search(name)
            # Sign-off books a net's switching on its driver, so each clock pin takes a share.
            clock_mw = 0.0
            for net in pins.get("CLK", []):
                driver = netlist.driver_of(net)
                if driver in powers:
                    clock_mw += powers[driver][1][1] / max(1, len(netlist.loads[net]))
            mux = mux_of.get(name, "")
            handle.write(f"{name}\t{units[name]}\t{kind.group(1) if kind else ''}\t{powers[name][1][3]:.6f}\t"
                         f"{powers[name][1][0]:.6f}\t{clock_mw:.6f}\t{mux}\t"
                         f"{powers[mux][1][3] if mux else 0.0:.6f}\n")


if __name__ == "__main__":
    main()
