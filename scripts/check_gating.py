#!/usr/bin/env python3
"""Synthesized clock gates against synchronous resets."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_graph import BUFFER, CLOCK_GATE, FLIP_FLOP, INVERTER, REGISTER_KIND, Netlist, NetlistError, read_lef_pins  # noqa: E402

# The top's own gate of the partition clock, which synthesis did not insert
DESIGN_GATE = "u_sc_clock_gate.u_icg"
STANDARD_CELL = re.compile(r"_ASAP7_75t_\w+$")


def is_buffer(cell):
    return bool(BUFFER.match(cell) or INVERTER.match(cell))


def through_buffers(netlist, net):
    """The instance (None for a port) and pin that drive net, past buffers and inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        instance, pin = netlist.driver.get(net, (None, None))
        if instance is None or not is_buffer(netlist.cell(instance)):
            return instance, pin
        net = netlist.inputs[instance][0]
    return None, None


def reset_stages(netlist, resets):
    """Flip-flops whose D is a reset port or another such flip-flop, through buffers and inverters only."""
    stages, seen = set(), set()
    nets = list(resets)
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                continue
            cell = netlist.cell(instance)
            if FLIP_FLOP.match(cell) and pin == "D":
                stages.add(instance)
            elif not is_buffer(cell):
                continue
            nets.extend(netlist.outputs[instance])
    return stages


def enable_sources(netlist, net):
    """Ports and instance outputs where the cone of net ends: flip-flops, gates and macros."""
    sources, seen = set(), set()
    nets = [net]
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        instance, pin = netlist.driver.get(net, (None, None))
        if instance is None:
            if pin:
                sources.add((None, pin))
            continue
        cell = netlist.cell(instance)
        if FLIP_FLOP.match(cell) or CLOCK_GATE.match(cell) or not STANDARD_CELL.search(cell):
            sources.add((instance, pin))
        else:
            nets.extend(netlist.inputs[instance])
    return sources


def check(netlist, reset_names):
    faults = []
    resets = sorted(port for port in reset_names if netlist.ports.get(port) == "input")
    if not resets:
        raise NetlistError(f"{netlist.path}: none of the reset ports {' '.join(reset_names)} is an input")
    gates = {name for name, (cell, _) in netlist.instances.items()
             if CLOCK_GATE.match(cell) and name != DESIGN_GATE}

    # Gated flip-flops by kind
    flip_flops = [name for name, (cell, _) in netlist.instances.items() if FLIP_FLOP.match(cell)]
    kinds = Counter()
    for name in sorted(flip_flops):
        clock = netlist.pin_nets(name, "CLK")
        if len(clock) != 1:
            raise NetlistError(f"{netlist.path}: flip-flop {name} has no clock")
        source, pin = through_buffers(netlist, clock[0])
        if source not in gates or pin != "GCLK":
            continue
        found = REGISTER_KIND.search(name)
        kind = found.group(1) if found else "no kind in name"
        kinds[kind] += 1
        if kind.startswith("SDFF"):
            faults.append(f"{name} has a synchronous reset and is clocked through {source}")

    # Reset ports and synchronizers in the enables
    stages = reset_stages(netlist, resets)
    for gate in sorted(gates):
        enable = netlist.pin_nets(gate, "ENA")
        if len(enable) != 1:
            raise NetlistError(f"{netlist.path}: clock gate {gate} has no enable")
        for instance, pin in sorted(enable_sources(netlist, enable[0]), key=str):
            if instance is None and pin in resets:
                faults.append(f"enable of {gate} reaches reset port {pin}")
            elif instance in stages:
                faults.append(f"enable of {gate} reaches reset synchronizer {instance}")

    print(f"{netlist.module}  {netlist.path}")
    print(f"  resets {' '.join(resets)}, synchronizer flip-flops {len(stages)}")
    print(f"  gates {len(gates)}, gated flip-flops {sum(kinds.values())} of {len(flip_flops)}")
    for kind, count in sorted(kinds.items()):
        print(f"    {kind:<16} {count:>6}")
    for fault in faults:
        print(f"  FAULT {netlist.module}: {fault}")
    return len(faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", type=Path, help="partition before the top that holds it")
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--reset", action="append", required=True, help="reset input port")
    args = parser.parse_args()

    faults = 0
    try:
        lef_pins = read_lef_pins(args.lef)
        for path in args.netlist:
            netlist = Netlist(path, lef_pins)
            faults += check(netlist, args.reset)

            # The top holds the partition as a block, whose pins are the partition's ports
            lef_pins[netlist.module] = {re.sub(r"\[\d+\]$", "", port): direction
                                        for port, direction in netlist.ports.items()}
    except (NetlistError, OSError) as error:
        print(f"check_gating: {error}", file=sys.stderr)
        sys.exit(1)

    if faults:
        print(f"gating check: FAIL, {faults} fault{'s' if faults > 1 else ''}")
        sys.exit(1)
    print("gating check: PASS")


if __name__ == "__main__":
    main()
