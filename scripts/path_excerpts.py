#!/usr/bin/env python3
# Worst-path excerpts of a sign-off run

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_OUTPUT = ROOT / "build" / "signoff" / "stabilizer"
EXCERPTS = [
    ("func", "ss_100C_1v60", "setup"),
    ("func", "ff_n40C_1v95", "hold"),
    ("shift", "ss_100C_1v60", "setup"),
]
COLUMNS = ["Fanout", "Cap", "Slew", "Delay", "Time"]
HEADINGS = ["Fanout", "Cap (fF)", "Slew (ns)", "Delay (ns)", "Time (ns)"]
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")
PIN = re.compile(r"^([\^v]) (\S+) \(([^()]*)\)$")
EDGE = re.compile(r"^([\^v]) (.*)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
CHECK = re.compile(r"\((\w+) check against")


class ReportError(Exception):
    pass


class Row:
    def __init__(self, values, text, number):
        self.values = values
        self.text = text
        self.number = number
        self.edge = self.pin = self.cell = None
        self.network = False
        match = PIN.match(text)
        if match:
            self.edge, self.pin, self.cell = match.groups()
            return
        match = EDGE.match(text)
        if match:
            self.edge, self.text = match.groups()

    def is_port(self):
        return self.cell in ("in", "out")


class TimingPath:
    def __init__(self, number):
        self.number = number
        self.start = self.start_note = self.end = self.end_note = ""
        self.group = self.kind = ""
        self.arrival_rows = []
        self.required_rows = []
        self.required = None
        self.slack = None
        self.status = ""

    def check(self, report_check):
        match = CHECK.search(self.end_note)
        return match.group(1) if match else report_check


# Report reading

def split_name(value):
    name, _, note = value.partition(" ")
    return name, note.strip()


def column_ends(header):
    ends = {}
    for match in re.finditer(r"\S+", header):
        if match.group() in COLUMNS:
            ends[match.group()] = match.end()
    if "Delay" not in ends or "Time" not in ends or not header.rstrip().endswith("Description"):
        return None
    return ends


def parse_row(line, ends, number, where):
    values = dict.fromkeys(COLUMNS)
    numbers = line[:ends["Time"] + 1]
    for match in re.finditer(r"\S+", numbers):
        column = next((name for name, end in ends.items() if abs(match.end() - end) <= 1), None)
        if column is None or values[column] is not None or not NUMBER.fullmatch(match.group()):
            raise ReportError(f"{where}:{number}: cannot read '{match.group()}' in the path line '{line.strip()}'")
        values[column] = match.group()
    text = line[ends["Time"] + 1:].strip()
    if values["Time"] is None or not text:
        raise ReportError(f"{where}:{number}: cannot read the path line '{line.strip()}'")
    return Row(values, text, number)


def parse_path(lines, index, where):
    path = TimingPath(index + 1)

    def line_at(position):
        if position >= len(lines):
            raise ReportError(f"{where}: the report ends inside the path that begins on line {path.number}")
        return lines[position]

    def take(position, key):
        line = line_at(position)
        if not line.startswith(key):
            raise ReportError(f"{where}:{position + 1}: expected '{key}', found '{line.strip()}'")
        value = line[len(key):].strip()
        position += 1
        if position < len(lines) and lines[position].startswith(" ") and lines[position].strip().startswith("("):
            value += " " + lines[position].strip()
            position += 1
        return value, position

    # Read the path header
    value, index = take(index, "Startpoint:")
    path.start, path.start_note = split_name(value)
    value, index = take(index, "Endpoint:")
    path.end, path.end_note = split_name(value)
    path.group, index = take(index, "Path Group:")
    path.kind, index = take(index, "Path Type:")
    if path.kind not in ("max", "min"):
        raise ReportError(f"{where}:{index}: unknown path type '{path.kind}'")
    while not line_at(index).strip():
        index += 1
    ends = column_ends(line_at(index))
    if ends is None:
        raise ReportError(f"{where}:{index + 1}: expected the column header, found '{line_at(index).strip()}'")
    index += 1
    if not line_at(index).startswith("---"):
        raise ReportError(f"{where}:{index + 1}: expected a rule under the column header")
    index += 1

    # Read the arrival and required sections
    for rows, closing in ((path.arrival_rows, "data arrival time"), (path.required_rows, "data required time")):
        while True:
            line = line_at(index)
            index += 1
            if not line.strip():
                if rows:
                    raise ReportError(f"{where}:{index}: blank line before '{closing}'")
                continue
            row = parse_row(line, ends, index, where)
            if row.text == closing:
                path.required = row if rows is path.required_rows else None
                break
            rows.append(row)
        if not rows:
            raise ReportError(f"{where}:{index}: no points before '{closing}'")

    # Read the summary and check the slack against it
    summary = {}
    while True:
        line = line_at(index)
        index += 1
        match = SLACK.match(line)
        if match:
            break
        if line.startswith("---"):
            continue
        row = parse_row(line, ends, index, where)
        if row.text not in ("data required time", "data arrival time"):
            raise ReportError(f"{where}:{index}: unexpected summary line '{line.strip()}'")
        summary[row.text] = abs(float(row.values["Time"]))
    if len(summary) != 2:
        raise ReportError(f"{where}:{index}: the summary lacks the required or the arrival time")
    path.slack = float(match.group(1))
    path.status = match.group(2)
    margin = summary["data required time"] - summary["data arrival time"]
    if path.kind == "min":
        margin = -margin
    if abs(margin - path.slack) > 0.0005:
        raise ReportError(f"{where}:{index}: slack {path.slack} does not follow from the required and arrival times")
    return path, index


def read_report(report):
    if not report.is_file():
        raise ReportError(f"{report}: no such report")
    lines = report.read_text(errors="replace").splitlines()
    paths = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        if not line.startswith("Startpoint:"):
            raise ReportError(f"{report}:{index + 1}: unexpected line '{line.strip()}'")
        path, index = parse_path(lines, index, report)
        paths.append(path)
    if not paths:
        raise ReportError(f"{report}: no timing paths in the report")
    return paths


# Condensing

def data_start(path, where):
    rows = path.arrival_rows
    for index, row in enumerate(rows):
        if row.text == "input external delay" and index + 1 < len(rows) and rows[index + 1].pin == path.start:
            return index
        if row.pin == path.start and row.is_port():
            return index

    # Start after the register's clock pin where the report shows it
    own = [index for index, row in enumerate(rows) if row.pin and row.pin.rpartition("/")[0] == path.start]
    if len(own) >= 2 and own[1] == own[0] + 1:
        return own[1]
    if own:
        return own[0]
    raise ReportError(f"{where}:{path.number}: cannot find where the data path of {path.start} begins")


def decimals(text):
    return len(text.partition(".")[2])


def network_row(rows, register, where):
    tree = [index for index, row in enumerate(rows) if row.pin is not None or row.text == "clock source latency"]
    if not tree or not any(rows[index].pin for index in tree):
        return rows
    first, last = tree[0], tree[-1]
    edge = rows[first - 1] if first > 0 and rows[first - 1].text.startswith("clock ") else None
    if edge is None:
        if last == first:
            return rows
        raise ReportError(f"{where}:{rows[first].number}: clock network without a clock edge")
    cells = sum(1 for row in rows[first:last] if row.pin and not row.is_port())
    edge_time = float(edge.values["Time"])
    arrival = rows[last].values["Time"]
    values = dict.fromkeys(COLUMNS)
    values["Slew"] = rows[last].values["Slew"]
    values["Delay"] = f"{float(arrival) - edge_time:.{decimals(arrival)}f}"
    values["Time"] = arrival
    text = f"{edge.text} + network"
    if rows[last].pin.rpartition("/")[0] != register:
        text += f" to {literal(rows[last].pin)}"
    merged = Row(values, text, edge.number)
    merged.cell = f"{cells} cells"
    merged.network = True
    return rows[:first - 1] + [merged] + rows[last + 1:]


def condensed_rows(path, where):
    start = data_start(path, where)
    launch = network_row(path.arrival_rows[:start], path.start, where)
    capture = network_row(path.required_rows, path.end, where)
    return launch + path.arrival_rows[start:] + capture + [path.required]


# Output

def literal(name):
    return f"``{name}``"


def short_cell(cell):
    ports = {"in": "input", "out": "output"}
    return ports.get(cell) or (cell.rpartition("__")[2] if cell else "")


def table(rows):
    columns = [name for name in COLUMNS if any(row.values[name] for row in rows)]
    head = ["Point", "Cell", "Edge"] + [HEADINGS[COLUMNS.index(name)] for name in columns]
    body = []
    for row in rows:
        point = row.text if row.network or not row.pin else literal(row.pin)
        cell = row.cell if row.network else short_cell(row.cell)
        edge = {"^": "rise", "v": "fall"}.get(row.edge, "")
        body.append([point, cell, edge] + [row.values[name] or "" for name in columns])
    widths = [max(len(line[column]) for line in [head] + body) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        cells = [text.ljust(width) if column < 3 else text.rjust(width) for column, (text, width) in enumerate(zip(line, widths))]
        return "  ".join(cells).rstrip()

    return [rule, format_line(head), rule] + [format_line(line) for line in body] + [rule]


def excerpt(mode, corner, report_check, report, paths):
    worst = min(paths, key=lambda path: path.slack)
    check = worst.check(report_check)
    heading = f"Mode {mode}, {corner}, {check}"
    lines = [heading, "-" * len(heading), ""]
    counts = {}
    for path in paths:
        counts[path.group] = counts.get(path.group, 0) + 1
    lines.append(
        f"Worst of the {len(paths)} paths that ``timing/{mode}/{corner}/{report.name}`` lists, "
        f"at most {max(counts.values())} for each path group."
    )
    lines.append("")
    lines.append(f":Startpoint: {literal(worst.start)} {worst.start_note}".rstrip())
    lines.append(f":Endpoint: {literal(worst.end)} {worst.end_note}".rstrip())
    lines.append(f":Path group: {worst.group} ({worst.kind})")
    lines.append(f":Slack: {worst.slack:+.4f} ns ({worst.status})")
    lines.append("")
    lines.extend(table(condensed_rows(worst, report)))
    lines.append("")

    # Compare with the other groups and the next distinct path
    groups = {}
    for path in paths:
        if path.group not in groups or path.slack < groups[path.group]:
            groups[path.group] = path.slack
    ranked = sorted(groups.items(), key=lambda item: item[1])
    summary = ", ".join(f"{group} {slack:+.4f}" for group, slack in ranked)
    lines.append(f"Worst slack of each path group in the report (ns): {summary}.")
    others = [path for path in paths if path.start != worst.start and path.group == worst.group]
    if others:
        other = min(others, key=lambda path: path.slack)
        lines.append(
            f"The next worst path of group {other.group} from another startpoint runs from "
            f"{literal(other.start)} to {literal(other.end)} at {other.slack:+.4f} ns."
        )
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Print the worst setup and hold paths of a sign-off run as reStructuredText.")
    parser.add_argument("output", nargs="?", type=Path, default=DEFAULT_OUTPUT, help=f"sign-off output folder (default {DEFAULT_OUTPUT})")
    arguments = parser.parse_args()

    # Read every report before printing anything
    text = []
    try:
        for mode, corner, check in EXCERPTS:
            report = arguments.output / "timing" / mode / corner / f"{check}.rpt"
            print(f"path_excerpts: reading {report}", file=sys.stderr, flush=True)
            paths = read_report(report)
            text.extend(excerpt(mode, corner, check, report, paths))
            worst = min(paths, key=lambda path: path.slack)
            print(f"path_excerpts: {len(paths)} paths, worst {worst.slack:+.4f} ns in group {worst.group}", file=sys.stderr)
    except (ReportError, OSError) as error:
        print(f"path_excerpts: FAIL: {error}", file=sys.stderr)
        return 1

    sys.stdout.write("\n".join(text).rstrip() + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
