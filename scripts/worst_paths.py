#!/usr/bin/env python3
"""Worst setup and hold paths of the sign-off and flat timing reports, as reStructuredText tables."""

import argparse
import json
import re
import sys
from pathlib import Path

SETUP_MODES = ("func", "bist")
HOLD_MODE = "func"

# Sign-off names its corners by process, flat timing by role
CORNERS = {
    "signoff": {"slow": "SS", "fast": "FF"},
    "flat": {"slow": "slow", "fast": "fast"},
}

# ASAP7 cell names; HB cells are the hold buffers
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PIN = re.compile(r"^(\S+) \(([^()\s]+)\)$")
LABELS = [re.compile(pattern) for pattern in (
    r"^clock \S+ \((rise|fall) edge\)$",
    r"^clock source latency$",
    r"^clock network delay \((propagated|ideal)\)$",
    r"^(input|output) external delay$",
    r"^clock uncertainty$",
    r"^clock reconvergence pessimism$",
    r"^library (setup|hold|recovery|removal) time$",
    r"^clock gating (setup|hold) time$",
    r"^(max|min)_delay$",
    r"^time (borrowed from endpoint|given to startpoint)$",
    r"^data (arrival|required) time$",
    r"^slack \((MET|VIOLATED)\)$",
)]
COLUMNS = {"Fanout", "Cap", "Slew", "Delay", "Time"}


class ReportError(Exception):
    pass


class Row:
    def __init__(self, values, text):
        self.values = values
        self.text = text
        self.pin = self.cell = None
        if not any(label.match(text) for label in LABELS):
            found = PIN.match(text)
            if not found:
                raise ValueError(f"unknown row '{text}'")
            self.pin, self.cell = found.groups()

    @property
    def delay(self):
        return self.values.get("Delay", 0.0)

    @property
    def instance(self):
        return self.pin.rsplit("/", 1)[0] if self.pin and "/" in self.pin else None


class Lines:
    def __init__(self, path):
        self.path = path
        self.lines = path.read_text().splitlines()
        self.index = 0

    def more(self):
        return self.index < len(self.lines)

    def peek(self):
        return self.lines[self.index] if self.more() else None

    def take(self, pattern, what):
        line = self.peek()
        found = re.match(pattern, line) if line is not None else None
        if not found:
            self.fail(f"expected {what}")
        self.index += 1
        return found

    def fail(self, message):
        line = self.peek()
        shown = "end of file" if line is None else f"'{line.strip()}'"
        raise ReportError(f"{self.path}:{self.index + 1}: {message}, found {shown}")


class TimingPath:
    def __init__(self, start, start_kind, end, end_kind, group, check, arrival, required, slack):
        self.start, self.start_kind = start, start_kind
        self.end, self.end_kind = end, end_kind
        self.group, self.check = group, check
        self.arrival, self.required, self.slack = arrival, required, slack


def read_point(lines, keyword):
    found = lines.take(rf"^{keyword}: (\S+)(?: \((.*)\))?$", f"'{keyword}:'")
    kind = found.group(2)
    if kind is None:
        kind = lines.take(r"^\s+\((.*)\)$", f"the kind of the {keyword.lower()}").group(1)
    return found.group(1), kind


def read_row(lines, columns):
    line = lines.peek()
    if line is None:
        lines.fail("expected a path row")
    tokens = line.split()
    count = 0
    while count < len(tokens) and NUMBER.match(tokens[count]):
        count += 1
    if count == 0 or count > len(columns):
        lines.fail(f"expected a row of up to {len(columns)} figures")
    rest = tokens[count:]
    if rest and rest[0] in ("^", "v"):
        rest = rest[1:]
    values = dict(zip(columns[-count:], (float(token) for token in tokens[:count])))
    try:
        row = Row(values, " ".join(rest))
    except ValueError as error:
        lines.fail(str(error))
    lines.index += 1
    return row


def read_path(lines):
    start, start_kind = read_point(lines, "Startpoint")
    end, end_kind = read_point(lines, "Endpoint")
    group = lines.take(r"^Path Group: (.+)$", "'Path Group:'").group(1)
    check = lines.take(r"^Path Type: (max|min)$", "'Path Type: max' or 'min'").group(1)
    lines.take(r"^$", "a blank line")
    header = lines.take(r"^\s*(\w+(?:\s+\w+)*)\s+Description$", "the column header").group(1).split()
    if not set(header) <= COLUMNS or "Delay" not in header or "Time" not in header:
        lines.index -= 1
        lines.fail("expected columns among " + ", ".join(sorted(COLUMNS)))
    lines.take(r"^-+$", "a rule")

    arrival = []
    while not arrival or arrival[-1].text != "data arrival time":
        arrival.append(read_row(lines, header))
    lines.take(r"^$", "a blank line")
    required = []
    while not required or required[-1].text != "data required time":
        required.append(read_row(lines, header))

    lines.take(r"^-+$", "a rule")
    for text in ("data required time", "data arrival time"):
        if read_row(lines, header).text != text:
            lines.index -= 1
            lines.fail(f"expected '{text}'")
    lines.take(r"^-+$", "a rule")
    last = read_row(lines, header)
    if not last.text.startswith("slack "):
        lines.index -= 1
        lines.fail("expected the slack")
    slack = last.values["Time"]

    # The slack must follow from the two times, each rounded in the report
    difference = required[-1].values["Time"] - arrival[-1].values["Time"]
    if check == "min":
        difference = -difference
    if abs(difference - slack) > 3 * rounding(lines.lines[lines.index - 1]):
        lines.index -= 1
        lines.fail(f"slack {slack} does not follow from the required and arrival times")
    return TimingPath(start, start_kind, end, end_kind, group, check, arrival, required, slack)


def rounding(text):
    """Half a unit of the last digit of the first figure in text."""
    found = re.search(r"-?\d+(?:\.(\d+))?", text)
    return 0.5 * 10 ** -len(found.group(1) or "") + 1e-9


def read_report(path):
    if not path.is_file():
        raise ReportError(f"no report {path}")
    lines = Lines(path)
    paths = []
    while lines.more():
        line = lines.peek()
        if line.startswith("Startpoint:"):
            paths.append(read_path(lines))
        elif line.strip() == "" or re.match(r"^\[WARNING [A-Z]+-\d+\]", line):
            lines.index += 1
        else:
            lines.fail("expected 'Startpoint:', a warning or a blank line")
    if not paths:
        raise ReportError(f"{path}: no timing path in the report")
    return paths


def clock_latency(rows):
    """Clock arrival at the end of rows, from the clock edge; None for a path without a clock."""
    if not rows or not rows[0].text.startswith("clock "):
        return None
    return rows[-1].values["Time"] - rows[0].values["Time"]


def analyse(path, unit):
    """Figures of one path, in ps."""
    arrival = path.arrival[:-1]
    scale = 1000.0 if unit == "ns" else 1.0
    figures = {"external": None}

    # Launch: the register's clock-to-output or the port's external delay
    if path.start_kind.startswith("input port"):
        external = [index for index, row in enumerate(arrival) if row.text == "input external delay"]
        ports = [index for index, row in enumerate(arrival) if row.pin == path.start and row.cell == "in"]
        if len(external) != 1 or len(ports) != 1:
            raise ReportError(f"path from port {path.start}: no single external delay and port row")
        launch_clock = clock_latency(arrival[:external[0]])
        launch = arrival[external[0]].delay
        figures["external"] = f"in {launch * scale:.1f}"
        launched = arrival[external[0]].values["Time"]
        first = ports[0] + 1
    else:
        # A register that feeds itself shows up again at the end, so only the
        # first run of its rows is the launch
        rows = []
        for index, row in enumerate(arrival):
            if row.instance == path.start:
                rows.append(index)
            elif rows:
                break
        if len(rows) < 2:
            raise ReportError(f"path from {path.start}: no clock and output rows of the startpoint")
        launch_clock = clock_latency(arrival[:rows[0] + 1])
        launch = sum(arrival[index].delay for index in rows[1:])
        launched = arrival[rows[-1]].values["Time"]
        first = rows[-1] + 1

    last = arrival[-1]
    if not (last.instance == path.end or (last.pin == path.end and last.cell == "out")):
        raise ReportError(f"path to {path.end}: its last row is {last.text}")

    # Cells between launch and capture, a cell with two outputs counted once
    stages = []
    for row in arrival[first:-1]:
        if row.pin is None or row.instance is None:
            raise ReportError(f"path {path.start} to {path.end}: unexpected row '{row.text}' in the data path")
        if stages and stages[-1] == row.instance:
            continue
        stages.append(row.instance)
    cells = {row.instance: row.cell for row in arrival[first:-1]}
    buffers = sum(1 for stage in stages if BUFFER.match(cells[stage]))
    inverters = sum(1 for stage in stages if INVERTER.match(cells[stage]))

    # Capture clock; reconvergence pessimism is part of the skew
    capture_rows = []
    for row in path.required:
        if row.text in ("clock uncertainty", "clock reconvergence pessimism") or row.text.startswith(
                ("library ", "output external", "max_delay", "min_delay", "data ", "clock gating", "time ")):
            break
        capture_rows.append(row)
    capture_clock = clock_latency(capture_rows)
    pessimism = sum(row.delay for row in path.required if row.text == "clock reconvergence pessimism")
    for row in path.required:
        if row.text == "output external delay":
            figures["external"] = f"out {-row.delay * scale:.1f}"

    skew = None
    if launch_clock is not None and capture_clock is not None:
        skew = (capture_clock + pessimism - launch_clock) * scale
    figures.update(
        end_pin=last.pin,
        slack=path.slack * scale,
        logic=len(stages) - buffers - inverters,
        buffers=buffers,
        inverters=inverters,
        launch=launch * scale,
        data=(last.values["Time"] - launched) * scale,
        skew=skew,
    )
    return figures


class Run:
    """One folder of reports: a sign-off level or flat timing.

    Sign-off reports time in ns and flat timing in ps. A report in another
    unit fails the check of its worst slack against the run's summary."""

    def __init__(self, folder):
        self.folder = folder
        if (folder / "timing").is_dir():
            self.kind = "signoff"
            summary = folder / "report.json"
            if not summary.is_file():
                raise ReportError(f"no {summary}, so the sign-off run did not finish")
            report = json.loads(summary.read_text())
            self.name = report.get("name") or folder.name
            self.figures = report.get("figures", {})
            self.unit = "ns"
            self.modes_dir = folder / "timing"
        elif (folder / "summary.txt").is_file():
            self.kind = "flat"
            self.name = "flat"
            self.unit = "ps"
            self.modes_dir = folder
        else:
            raise ReportError(f"{folder} holds neither sign-off timing nor a flat timing summary")

    def corner(self, role):
        return CORNERS[self.kind][role]

    def modes(self, role):
        corner = self.corner(role)
        return sorted(entry.name for entry in self.modes_dir.iterdir() if (entry / corner).is_dir())

    def report(self, mode, role, check):
        return self.modes_dir / mode / self.corner(role) / f"{check}.rpt"

    def worst(self, mode, role, check):
        """Worst slack as the run's own summary gives it, with its rounding."""
        corner = self.corner(role)
        if self.kind == "signoff":
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in self.figures:
                raise ReportError(f"no figure {key} in {self.folder / 'report.json'}")
            return float(self.figures[key]), 0.5e-6
        summary = self.modes_dir / mode / corner / "summary.txt"
        if not summary.is_file():
            raise ReportError(f"no summary {summary}")
        first = summary.read_text().splitlines()[:1]
        found = re.match(rf"^{re.escape(mode)}\s+{corner}\s+setup\s+(\S+) ps .*\s+hold\s+(\S+) ps ",
                         first[0] if first else "")
        if not found:
            raise ReportError(f"{summary}: no line of setup and hold slack for {mode} at {corner}")
        text = found.group(1 if check == "setup" else 2)
        if not NUMBER.match(text):
            raise ReportError(f"{summary}: {check} slack is '{text}'")
        return float(text), rounding(text)

    def table(self, mode, role, check, count):
        path = self.report(mode, role, check)
        paths = read_report(path)
        wanted = "max" if check == "setup" else "min"
        wrong = [item for item in paths if item.check != wanted]
        if wrong:
            raise ReportError(f"{path}: path to {wrong[0].end} is of type {wrong[0].check}, not {wanted}")
        paths.sort(key=lambda item: item.slack)

        # The report's worst path must be the summary's worst slack
        summary, summary_rounding = self.worst(mode, role, check)
        found = paths[0].slack
        if abs(found - summary) > rounding(f"{found:.{digits(path)}f}") + summary_rounding:
            raise ReportError(f"{path}: worst slack {found} {self.unit}, but the run's summary gives "
                              f"{summary} {self.unit}")
        return [(item, analyse(item, self.unit)) for item in paths[:count]]


def digits(path):
    """Decimals of the figures in a report, read from its first slack line."""
    for line in path.read_text().splitlines():
        found = re.match(r"^\s*-?\d+(?:\.(\d+))?\s+slack ", line)
        if found:
            return len(found.group(1) or "")
    raise ReportError(f"{path}: no slack line")


def ps(value):
    return "none" if value is None else f"{value:.1f}"


def point(name, kind):
    suffix = " (in)" if kind.startswith("input port") else " (out)" if kind.startswith("output port") else ""
    return f"``{name}``{suffix}"


def rst_table(title, rows):
    header = ("Start", "End", "Group", "Slack", "Logic", "Buf", "Inv", "Launch", "Data", "Skew", "Port")
    cells = [header]
    for item, figures in rows:
        cells.append((
            point(item.start, item.start_kind), point(figures["end_pin"], item.end_kind), item.group,
            ps(figures["slack"]), str(figures["logic"]), str(figures["buffers"]),
            str(figures["inverters"]), ps(figures["launch"]), ps(figures["data"]),
            ps(figures["skew"]), figures["external"] or "none"))
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(text.ljust(width) for text, width in zip(row, widths))).rstrip()

    out = [f".. table:: {title}", "", rule, line(header), rule]
    out += [line(row) for row in cells[1:]]
    out += [rule, ""]
    return "\n".join(out)


def level_tables(run, count):
    out = []
    for mode in SETUP_MODES:
        corner = run.corner("slow")
        rows = run.table(mode, "slow", "setup", count)
        out.append(rst_table(f"{run.name}: setup in {mode} at {corner}", rows))

    # Hold in func, and in any other mode with a worse path
    corner = run.corner("fast")
    modes = run.modes("fast")
    if HOLD_MODE not in modes:
        raise ReportError(f"{run.folder}: no {HOLD_MODE} reports at {corner}")
    tables = {mode: run.table(mode, "fast", "hold", count) for mode in modes}
    worst = tables[HOLD_MODE][0][1]["slack"]
    others = []
    for mode in modes:
        rows = tables[mode]
        if mode == HOLD_MODE or rows[0][1]["slack"] < worst:
            out.append(rst_table(f"{run.name}: hold in {mode} at {corner}", rows))
        else:
            others.append(f"{mode} {ps(rows[0][1]['slack'])} ps")
    if others:
        out.append(f"Hold at {corner} in the other modes is no worse than in {HOLD_MODE}: "
                   + ", ".join(others) + ".\n")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path,
                        help="sign-off level folders (build/signoff/LEVEL) or flat timing folders (build/flat)")
    parser.add_argument("--count", type=int, default=5, help="paths in each table")
    args = parser.parse_args()
    if args.count < 1:
        parser.error("--count must be at least 1")

    out = ["Slack, launch (clock-to-output or input delay), data path and skew are in ps. Skew is the "
           "capture clock's latency less the launch clock's, with reconvergence pessimism removed. "
           "Logic, Buf and Inv count the cells between launch and capture.\n"]
    try:
        for folder in args.folders:
            out += level_tables(Run(folder), args.count)
    except (ReportError, OSError, json.JSONDecodeError) as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1
    print("\n".join(out), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
