#!/usr/bin/env python3
"""Reads every view of the handoff folder back, each in a fresh openroad or sta session."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile

LINK = """
read_lef {tech}
foreach lef {{{lefs}}} {{ read_lef $lef }}
read_verilog {netlist}
link_design {level}
puts "handoff: linked"

# The level's own abstract must carry exactly the netlist's ports
read_lef {abstract}
set master [[ord::get_db] findMaster {level}]
if {{$master eq "NULL"}} {{ puts "handoff: FAIL no macro {level} in {abstract}"; exit 1 }}
set pins {{}}
set supplies {{}}
foreach mterm [$master getMTerms] {{
  if {{[$mterm getSigType] in {{POWER GROUND}}}} {{
    lappend supplies [$mterm getName]
  }} else {{
    dict set pins [$mterm getName] [$mterm getIoType]
  }}
}}
set ports {{}}
foreach bterm [[ord::get_db_block] getBTerms] {{ dict set ports [$bterm getName] [$bterm getIoType] }}
set faults 0
dict for {{name direction}} $ports {{
  if {{![dict exists $pins $name]}} {{ puts "handoff: FAIL port $name has no pin in the abstract"; incr faults }} \\
  elseif {{[dict get $pins $name] ne $direction}} {{ puts "handoff: FAIL pin $name is [dict get $pins $name], port $direction"; incr faults }}
}}
foreach name [dict keys $pins] {{
  if {{![dict exists $ports $name]}} {{ puts "handoff: FAIL abstract pin $name is no port of the netlist"; incr faults }}
}}
puts "handoff: [dict size $ports] ports, [dict size $pins] signal pins and supplies [join $supplies {{, }}] in the abstract"
exit [expr {{$faults > 0}}]
"""

LIBERTY = """
read_liberty {view}
set cell [get_lib_cells -quiet {library}/{level}]
if {{![llength $cell]}} {{ puts "handoff: FAIL no cell {level} in library {library}"; exit 1 }}
set pins [get_lib_pins -quiet {library}/{level}/*]
if {{![llength [get_lib_pins -quiet {library}/{level}/{clock}]]}} {{ puts "handoff: FAIL no clock pin {clock}"; exit 1 }}
puts "handoff: cell {level} with [llength $pins] pins"
"""

DESIGN = """
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design {level}
puts "handoff: linked"
"""

SDC = DESIGN + """
puts "handoff: reading"
read_sdc {view}
puts "handoff: read"
puts "handoff: [llength [all_clocks]] clocks"
"""

SPEF = DESIGN + """
puts "handoff: reading"
read_spef {view}
puts "handoff: read"

# A driver with no load (the carry of a full adder whose sum alone is used)
# has no wire, so the extraction leaves its net out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
puts $report
set nets 0
set open 0
foreach line [split $report "\\n"] {{
  if {{![regexp {{^ (\S+)$}} $line -> name]}} continue
  set pin [get_pins -quiet $name]
  if {{![llength $pin]}} {{ set pin [get_ports -quiet $name] }}
  set net [get_nets -quiet -of_objects $pin]
  if {{[llength $pin] && [llength [get_pins -quiet -of_objects $net]] <= 1
      && ![llength [get_ports -quiet -of_objects $net]]}} {{
    incr open
  }} else {{
    puts "handoff: unannotated $name"
    incr nets
  }}
}}
puts "handoff: $nets unannotated nets, $open drivers without load"
"""

GDS = """
import klayout.db as db
layout = db.Layout()
layout.read({view!r})
top = layout.cell({level!r})
block = layout.cell({partition!r})
if top is None or block is None:
    raise SystemExit("handoff: FAIL the GDS has no cell {level} or no cell {partition}")
placed = [child for child in top.each_inst() if child.cell.name == {partition!r}]
shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
print(f"handoff: {{len(placed)}} placement of {partition}, {{shapes}} shapes in it, "
      f"top cells {{[cell.name for cell in layout.top_cells()]}}")
if len(placed) != 1 or not shapes or [cell.name for cell in layout.top_cells()] != [{level!r}]:
    raise SystemExit("handoff: FAIL the partition is not placed once with its layout, or the top cell is not {level}")
"""


def run(name, command, script, suffix, timeout, workdir):
    """Runs one session and returns (name, exit code, trouble, log)."""
    path = os.path.join(workdir, re.sub(r"\W", "_", name) + (suffix or ".txt"))
    if script is not None:
        with open(path, "w") as out:
            out.write(script)
        command = command + [path]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError as error:
        return name, False, f"cannot start: {error}", ""
    except subprocess.TimeoutExpired:
        return name, False, f"no answer after {timeout} s", ""
    log = done.stdout + done.stderr
    with open(path + ".log", "w") as out:
        out.write(log)
    return name, done.returncode, None, log


def judge(name, returncode, log, kind):
    faults = re.findall(r"^handoff: FAIL (.*)$", log, re.M)
    errors = [line for line in log.splitlines() if re.search(r"^Error|\[ERROR|Traceback", line)]
    if kind in ("sdc", "spef"):
        if "handoff: read" not in log:
            faults.append("not read to its end")
        else:
            inside = log.split("handoff: reading", 1)[1].split("handoff: read\n", 1)[0]
            faults += [line.strip() for line in inside.splitlines() if re.search(r"warning|error", line, re.I)]
    if kind == "spef":
        counts = re.findall(r"Found (\d+) partially unannotated drivers", log)
        nets = re.findall(r"^handoff: (\d+) unannotated nets", log, re.M)
        if len(counts) != 1 or len(nets) != 1:
            faults.append("no annotation report")
        else:
            if int(nets[0]):
                faults.append(f"{nets[0]} unannotated nets, "
                              + ", ".join(re.findall(r"^handoff: unannotated (\S+)", log, re.M)[:3]))
            if int(counts[0]):
                faults.append(f"{counts[0]} partially unannotated drivers")
    if kind == "liberty":
        faults += [line.strip() for line in log.splitlines() if re.search(r"warning", line, re.I)]
    if kind == "upf":
        faults += re.findall(r"^FAIL (.*)$", log, re.M)
        if "clamp check: PASS" not in log and not faults:
            faults.append("no verdict from the clamp check")
    summary = "; ".join(re.findall(r"^handoff: (?!FAIL|read|link)(.*)$", log, re.M))
    if kind == "upf":
        summary = log.strip().splitlines()[0].split(": ", 1)[-1] if log.strip() else ""
    if kind == "spef":
        summary = "; ".join(re.findall(r"^handoff: (\d+ unannotated nets.*)$", log, re.M)
                            + re.findall(r"^Found (\d+ partially unannotated drivers)", log, re.M))
    if returncode or errors or faults:
        why = faults + errors + ([] if faults or errors else [f"exit {returncode}"])
        return False, "; ".join(why[:4])
    return True, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", default="rxcfg")
    parser.add_argument("--partition", default="rxcfg_sc")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--top-modes", nargs="+", required=True)
    parser.add_argument("--partition-modes", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--libs", nargs="+", action="append", required=True, metavar=("CORNER", "FILE"),
                        help="a corner and its cell and macro libraries")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--python", default=sys.executable)
    arguments = parser.parse_args()

    folder = os.path.abspath(arguments.folder)
    top, partition = arguments.top, arguments.partition
    libs = {entry[0]: entry[1:] for entry in arguments.libs}
    missing_corners = [corner for corner in arguments.corners if corner not in libs]
    if missing_corners:
        sys.exit(f"no libraries given for {', '.join(missing_corners)}")

    def view(kind, name):
        return os.path.join(folder, kind, name)

    def design(level, corner):
        extra = [view("lib", f"{partition}_{corner}.lib")] if level == top else []
        return " ".join(libs[corner] + extra)

    openroad = [arguments.openroad, "-no_init", "-no_splash", "-exit"]
    sta = [arguments.sta, "-no_init", "-no_splash", "-exit"]
    sessions = []
    for level in (top, partition):
        lefs = arguments.lef + ([view("lef", f"{partition}.lef")] if level == top else [])
        sessions.append((f"lef+netlist {level}", "link", openroad, ".tcl",
                         LINK.format(tech=arguments.tech_lef, lefs=" ".join(lefs), netlist=view("verilog", f"{level}.v"),
                                     level=level, abstract=view("lef", f"{level}.lef")),
                         [view("verilog", f"{level}.v"), view("lef", f"{level}.lef")] + lefs))
        for corner in arguments.corners:
            path = view("lib", f"{level}_{corner}.lib")
            sessions.append((f"liberty {level}_{corner}", "liberty", sta, ".tcl",
                             LIBERTY.format(view=path, library=f"{level}_{corner}", level=level,
                                            clock=arguments.clock), [path]))
            path = view("spef", f"{level}_{corner}.spef")
            sessions.append((f"spef {level}_{corner}", "spef", sta, ".tcl",
                             SPEF.format(libs=design(level, corner), netlist=view("verilog", f"{level}.v"),
                                         level=level, view=path), [path]))
        modes = arguments.top_modes if level == top else arguments.partition_modes
        for mode in modes:
            path = view("sdc", f"{level}_{mode}.sdc")
            sessions.append((f"sdc {level}_{mode}", "sdc", sta, ".tcl",
                             SDC.format(libs=design(level, "ss"), netlist=view("verilog", f"{level}.v"),
                                        level=level, view=path), [path]))
    path = view("upf", f"{top}.upf")
    clamps = [arguments.python, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_clamps.py"),
              view("verilog", f"{top}.v"), "--top", top, "--upf", path]
    for lef in arguments.lef + [view("lef", f"{partition}.lef")]:
        clamps += ["--lef", lef]
    for lib in libs["ss"]:
        clamps += ["--lib", lib]
    sessions.append((f"upf {top}", "upf", clamps, None, None, [path, view("verilog", f"{top}.v")]))
    path = view("gds", f"{top}.gds")
    sessions.append((f"gds {top}", "gds", [arguments.python], ".py",
                     GDS.format(view=path, level=top, partition=partition), [path]))

    results = {}
    workdir = tempfile.mkdtemp(prefix="handoff-check-")
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {}
        for name, kind, command, suffix, script, inputs in sessions:
            absent = [path for path in inputs if not os.path.isfile(path)]
            if absent:
                results[name] = (False, f"missing {', '.join(absent)}")
                continue
            futures[pool.submit(run, name, command, script, suffix, arguments.timeout, workdir)] = kind
        for future in concurrent.futures.as_completed(futures):
            name, returncode, trouble, log = future.result()
            results[name] = (False, trouble) if trouble else judge(name, returncode, log, futures[future])

    failed = 0
    for name, _, _, _, _, _ in sessions:
        passed, summary = results[name]
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:32s} {summary}")
    print(f"handoff check: {len(sessions) - failed} of {len(sessions)} views pass; sessions and logs in {workdir}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
