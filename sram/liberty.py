#!/usr/bin/env python3
"""SRAM macro Liberty views"""

import argparse
import contextlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
CORNER_PATTERN = re.compile(r"^(ss|tt|ff)_(n?)(\d+)C_(\d)v(\d\d)$")
CLOCK = "clk0"
CONSTRAINED_PINS = ["addr0", "din0", "wmask0", "csb0", "web0"]
READ_DATA = "dout0"
TIMED_PINS = [CLOCK, "csb0", "web0", "addr0", "din0", "wmask0", READ_DATA]
UNTIMED_PINS = ["clk1", "csb1", "addr1", "dout1"]
INPUT_PINS = [CLOCK] + CONSTRAINED_PINS + ["clk1", "addr1", "csb1"]
ARC_TABLES = ["cell_rise", "cell_fall", "rise_transition", "fall_transition"]
ENERGY_STATES = [("read", "!csb0 & web0"), ("write", "!csb0 & !web0"), ("deselected", "csb0")]
CORNER_KEYS = {
    "process", "vdd", "temp", "clk_slew_ns", "load_pf", "read_fall_to_dout",
    "rise_to_dout_change", "constraint_related_slew_ns", "constraint_slew_ns", "setup", "hold", "min_pulse_width",
    "capacitance_pf", "energy_pj", "leakage_mw",
}
OPTIONAL_CORNER_KEYS = {"min_period_ns"}
CHECK_TIMEOUT = 300
REPO = Path(__file__).resolve().parent.parent


class InputError(Exception):
    pass


def say(message):
    print(f"liberty: {message}", flush=True)


def fail(message):
    print(f"liberty: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def shown_path(path):
    path = Path(path).resolve()
    try:
        return str(path.relative_to(REPO))
    except ValueError:
        return str(path)


# Liberty reader

TOKEN = re.compile(
    r'\s+|/\*.*?\*/|//[^\n]*|\\[ \t]*\r?\n'
    r'|(?P<string>"(?:[^"\\]|\\.)*")'
    r'|(?P<punct>[(){}:;,])'
    r'|(?P<word>(?:[^\s(){}:;,"\\\[]+|\[[^\]]*\])+)',
    re.S,
)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind, name=None, where=""):
        for group in self.groups:
            if group.kind == kind and (name is None or group.name == name):
                return group
        label = f"{kind}({name})" if name is not None else f"{kind}()"
        raise InputError(f"kit view: no {label} group in {where or self.kind + '(' + self.name + ')'}")

    def attr(self, name):
        if name not in self.attrs:
            raise InputError(f"kit view: {self.kind}({self.name}) has no '{name}' attribute")
        return self.attrs[name]


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"kit view: cannot read line {line}")
        position = match.end()
        if match.group("string") is not None:
            tokens.append(("value", match.group("string")[1:-1]))
        elif match.group("punct") is not None:
            tokens.append(("punct", match.group("punct")))
        elif match.group("word") is not None:
            tokens.append(("value", match.group("word")))
    return tokens


def parse_liberty(text):
    tokens = tokenize(text)
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else ("end", "")

    def take(kind=None, value=None):
        nonlocal index
        token = peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            expected = value or kind or "more input"
            raise InputError(f"kit view: expected {expected!r}, found {token[1]!r}")
        index += 1
        return token[1]

    def statements(group):
        while peek() != ("punct", "}") and peek()[0] != "end":
            name = take("value")

            # simple attribute
            if peek() == ("punct", ":"):
                take()
                group.attrs[name] = take("value")
                if peek() == ("punct", ";"):
                    take()
                continue

            # group or complex attribute
            take("punct", "(")
            args = []
            while peek() != ("punct", ")"):
                if peek() == ("punct", ","):
                    take()
                    continue
                args.append(take("value"))
            take("punct", ")")
            if peek() == ("punct", "{"):
                take()
                child = Group(name, args)
                statements(child)
                take("punct", "}")
                group.groups.append(child)
            else:
                group.attrs.setdefault(name, args)
                if peek() == ("punct", ";"):
                    take()

    root = Group("file", [])
    statements(root)
    if peek()[0] != "end":
        raise InputError(f"kit view: unexpected {peek()[1]!r} at top level")
    return root.child("library", where="the file")


def read_kit(path):
    if not Path(path).is_file():
        raise InputError(f"kit view not found: {path}")
    library = parse_liberty(Path(path).read_text())
    cell = library.child("cell", MACRO)

    # collect bus types
    types = {}
    for group in library.children("type"):
        types[group.name] = {key: group.attr(key) for key in ("base_type", "data_type", "bit_width", "bit_from", "bit_to")}

    # take the cell structure
    memory = cell.child("memory")
    structure = {
        "memory": {key: memory.attr(key) for key in ("type", "address_width", "word_width")},
        "flags": {key: cell.attr(key) for key in ("interface_timing", "dont_use", "map_only", "dont_touch")},
        "area": cell.attr("area"),
        "pg_pins": [],
        "types": {},
        "pins": {},
    }
    for group in cell.children("pg_pin"):
        structure["pg_pins"].append((group.name, group.attr("voltage_name"), group.attr("pg_type")))
    pg_types = {pg_type for _, _, pg_type in structure["pg_pins"]}
    if not {"primary_power", "primary_ground"} <= pg_types:
        raise InputError("kit view: the cell lacks a primary power or ground pg_pin")

    # take pins and buses
    for group in cell.groups:
        if group.kind not in ("pin", "bus"):
            continue
        pin = {"bus": group.kind == "bus", "direction": group.attr("direction"), "memory": []}
        if pin["bus"]:
            bus_type = group.attr("bus_type")
            if bus_type not in types:
                raise InputError(f"kit view: bus {group.name} uses undefined type {bus_type}")
            pin["bus_type"] = bus_type
            structure["types"][bus_type] = types[bus_type]
        for kind in ("memory_read", "memory_write"):
            for access in group.children(kind):
                pin["memory"].append((kind, dict(access.attrs)))
        structure["pins"][group.name] = pin

    # compare pin lists
    expected = set(TIMED_PINS + UNTIMED_PINS)
    found = set(structure["pins"])
    if found != expected:
        missing = ", ".join(sorted(expected - found)) or "none"
        extra = ", ".join(sorted(found - expected)) or "none"
        raise InputError(f"kit view: pin list differs from the macro's ports (missing: {missing}; unknown: {extra})")
    for name in INPUT_PINS:
        if structure["pins"][name]["direction"] != "input":
            raise InputError(f"kit view: {name} is not an input")
    for name in (READ_DATA, "dout1"):
        if structure["pins"][name]["direction"] != "output":
            raise InputError(f"kit view: {name} is not an output")
    return structure


# Measurement checks

def finite(value, where, minimum=None, positive=False):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise InputError(f"{where}: {value!r} is not a finite number")
    if positive and value <= 0:
        raise InputError(f"{where}: {value!r} must be positive")
    if minimum is not None and value < minimum:
        raise InputError(f"{where}: {value!r} is below {minimum}")
    return float(value)


def index_list(value, where, minimum):
    if not isinstance(value, list) or not value:
        raise InputError(f"{where}: expected a non-empty list")
    numbers = [finite(item, f"{where}[{i}]", minimum=minimum) for i, item in enumerate(value)]
    for i in range(1, len(numbers)):
        if numbers[i] <= numbers[i - 1]:
            raise InputError(f"{where}: index is not strictly increasing at position {i}")
    return numbers


def table(value, rows, columns, where, minimum=None):
    if not isinstance(value, list) or len(value) != rows:
        size = len(value) if isinstance(value, list) else "no"
        raise InputError(f"{where}: expected {rows} rows, found {size}")
    result = []
    for i, row in enumerate(value):
        if not isinstance(row, list) or len(row) != columns:
            size = len(row) if isinstance(row, list) else "no"
            raise InputError(f"{where}[{i}]: expected {columns} values, found {size}")
        result.append([finite(item, f"{where}[{i}][{j}]", minimum=minimum) for j, item in enumerate(row)])
    return result


def mapping(value, keys, where):
    if not isinstance(value, dict):
        raise InputError(f"{where}: expected an object")
    missing = [key for key in keys if key not in value]
    if missing:
        raise InputError(f"{where}: missing {', '.join(missing)}")
    extra = sorted(set(value) - set(keys))
    if extra:
        raise InputError(f"{where}: unknown key {', '.join(extra)}")
    return value


def check_corner(name, corner):
    where = f"corner {name}"
    if not isinstance(corner, dict):
        raise InputError(f"{where}: expected an object")
    missing = sorted(CORNER_KEYS - set(corner))
    if missing:
        raise InputError(f"{where}: missing {', '.join(missing)}")
    extra = sorted(set(corner) - CORNER_KEYS - OPTIONAL_CORNER_KEYS)
    if extra:
        raise InputError(f"{where}: unknown key {', '.join(extra)}")

    # match conditions to the corner name
    process, minus, degrees, volts, hundredths = CORNER_PATTERN.match(name).groups()
    vdd = finite(corner["vdd"], f"{where}.vdd", positive=True)
    temp = finite(corner["temp"], f"{where}.temp")
    if corner["process"] != process:
        raise InputError(f"{where}.process: {corner['process']!r} does not match the corner name")
    if abs(vdd - int(volts) - int(hundredths) / 100) > 1e-6:
        raise InputError(f"{where}.vdd: {vdd} does not match the corner name")
    if temp != (-1 if minus else 1) * int(degrees):
        raise InputError(f"{where}.temp: {temp} does not match the corner name")

    # check the read arcs
    slews = index_list(corner["clk_slew_ns"], f"{where}.clk_slew_ns", 0)
    loads = index_list(corner["load_pf"], f"{where}.load_pf", 0)
    arcs = {}
    for key in ("read_fall_to_dout", "rise_to_dout_change"):
        tables = mapping(corner[key], ARC_TABLES, f"{where}.{key}")
        arcs[key] = {part: table(tables[part], len(slews), len(loads), f"{where}.{key}.{part}", minimum=0)
                     for part in ARC_TABLES}

    # check setup and hold
    related_slews = index_list(corner["constraint_related_slew_ns"], f"{where}.constraint_related_slew_ns", 0)
    constraint_slews = index_list(corner["constraint_slew_ns"], f"{where}.constraint_slew_ns", 0)
    constraints = {}
    for check in ("setup", "hold"):
        pins = mapping(corner[check], CONSTRAINED_PINS, f"{where}.{check}")
        constraints[check] = {}
        for pin in CONSTRAINED_PINS:
            edges = mapping(pins[pin], ["rise", "fall"], f"{where}.{check}.{pin}")
            constraints[check][pin] = {edge: table(edges[edge], len(related_slews), len(constraint_slews),
                                                   f"{where}.{check}.{pin}.{edge}")
                                       for edge in ("rise", "fall")}

    # check clock, capacitance and power
    width = mapping(corner["min_pulse_width"], ["high", "low"], f"{where}.min_pulse_width")
    capacitance = mapping(corner["capacitance_pf"], INPUT_PINS, f"{where}.capacitance_pf")
    energy = mapping(corner["energy_pj"], [state for state, _ in ENERGY_STATES], f"{where}.energy_pj")
    checked = {
        "process": process,
        "vdd": vdd,
        "temp": temp,
        "clk_slew_ns": slews,
        "load_pf": loads,
        "arcs": arcs,
        "constraint_related_slew_ns": related_slews,
        "constraint_slew_ns": constraint_slews,
        "constraints": constraints,
        "width_high": finite(width["high"], f"{where}.min_pulse_width.high", positive=True),
        "width_low": finite(width["low"], f"{where}.min_pulse_width.low", positive=True),
        "capacitance": {pin: finite(capacitance[pin], f"{where}.capacitance_pf.{pin}", positive=True)
                        for pin in INPUT_PINS},
        "energy": {},
        "leakage": finite(corner["leakage_mw"], f"{where}.leakage_mw", minimum=0),
        "min_period": None,
    }
    for state, _ in ENERGY_STATES:
        phases = mapping(energy[state], ["rise", "fall"], f"{where}.energy_pj.{state}")
        checked["energy"][state] = {phase: finite(phases[phase], f"{where}.energy_pj.{state}.{phase}")
                                    for phase in ("rise", "fall")}
    if "min_period_ns" in corner:
        checked["min_period"] = finite(corner["min_period_ns"], f"{where}.min_period_ns", positive=True)
    return checked


def read_measured(path):
    try:
        data = json.loads(Path(path).read_text())
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not valid JSON: {error}")
    if not isinstance(data, dict):
        raise InputError(f"{path}: expected an object at top level")
    if data.get("macro") != MACRO:
        raise InputError(f"{path}: macro is {data.get('macro')!r}, expected {MACRO}")
    corners = data.get("corners")
    if not isinstance(corners, dict) or not corners:
        raise InputError(f"{path}: no corners")
    unknown = sorted(set(corners) - set(CORNERS))
    if unknown:
        raise InputError(f"{path}: unknown corner {', '.join(unknown)} (known: {', '.join(CORNERS)})")
    return {name: check_corner(name, corners[name]) for name in CORNERS if name in corners}


# Liberty writer

def number(value):
    text = f"{value:.6g}"
    return "0" if text == "-0" else text


def number_list(values):
    return ", ".join(number(value) for value in values)


class Writer:
    def __init__(self):
        self.lines = []
        self.depth = 0

    def line(self, text=""):
        self.lines.append("  " * self.depth + text if text else "")

    def attr(self, name, value):
        self.line(f"{name} : {value} ;")

    def complex(self, name, *args):
        self.line(f"{name} ({', '.join(args)}) ;")

    @contextlib.contextmanager
    def group(self, kind, name=""):
        self.line(f"{kind} ({name}) {{")
        self.depth += 1
        yield
        self.depth -= 1
        self.line("}")

    def values(self, kind, template, rows):
        with self.group(kind, template):
            if len(rows) == 1:
                self.line(f'values ("{number_list(rows[0])}") ;')
                return
            self.line(f'values ("{number_list(rows[0])}", \\')
            for row in rows[1:-1]:
                self.line(f'        "{number_list(row)}", \\')
            self.line(f'        "{number_list(rows[-1])}") ;')

    def text(self):
        return "\n".join(self.lines) + "\n"


def write_header(out, corner_name, corner):
    out.attr("delay_model", "table_lookup")
    out.attr("time_unit", '"1ns"')
    out.attr("voltage_unit", '"1V"')
    out.attr("current_unit", '"1mA"')
    out.attr("leakage_power_unit", '"1mW"')
    out.complex("capacitive_load_unit", "1", "pf")
    out.line()

    # set thresholds
    for edge in ("rise", "fall"):
        out.attr(f"input_threshold_pct_{edge}", "50")
        out.attr(f"output_threshold_pct_{edge}", "50")
        out.attr(f"slew_lower_threshold_pct_{edge}", "10")
        out.attr(f"slew_upper_threshold_pct_{edge}", "90")
    out.line()

    # set the operating point
    out.attr("nom_process", "1")
    out.attr("nom_voltage", number(corner["vdd"]))
    out.attr("nom_temperature", number(corner["temp"]))
    with out.group("operating_conditions", corner_name):
        out.attr("process", "1")
        out.attr("voltage", number(corner["vdd"]))
        out.attr("temperature", number(corner["temp"]))
    out.attr("default_operating_conditions", corner_name)
    out.complex("voltage_map", "VCCD1", number(corner["vdd"]))
    out.complex("voltage_map", "VSSD1", "0")
    out.line()

    # define table templates
    with out.group("lu_table_template", "read_delay"):
        out.attr("variable_1", "input_net_transition")
        out.attr("variable_2", "total_output_net_capacitance")
        out.complex("index_1", f'"{number_list(corner["clk_slew_ns"])}"')
        out.complex("index_2", f'"{number_list(corner["load_pf"])}"')
    with out.group("lu_table_template", "clock_constraint"):
        out.attr("variable_1", "related_pin_transition")
        out.attr("variable_2", "constrained_pin_transition")
        out.complex("index_1", f'"{number_list(corner["constraint_related_slew_ns"])}"')
        out.complex("index_2", f'"{number_list(corner["constraint_slew_ns"])}"')
    out.line()


def write_types(out, kit):
    for name, fields in kit["types"].items():
        with out.group("type", name):
            for key, value in fields.items():
                out.attr(key, value)


def write_memory_access(out, pin):
    for kind, attrs in pin["memory"]:
        with out.group(kind):
            for key, value in attrs.items():
                out.attr(key, value)


def open_pin(out, kit, name):
    pin = kit["pins"][name]
    if pin["bus"]:
        return out.group("bus", name)
    return out.group("pin", name)


def write_pin_head(out, kit, name, corner, max_transition=None):
    pin = kit["pins"][name]
    if pin["bus"]:
        out.attr("bus_type", pin["bus_type"])
    out.attr("direction", pin["direction"])
    if name in corner["capacitance"]:
        out.attr("capacitance", number(corner["capacitance"][name]))
    if max_transition is not None:
        out.attr("max_transition", number(max_transition))
    write_memory_access(out, pin)


def write_clock(out, kit, corner, max_transition, power_pin):
    with open_pin(out, kit, CLOCK):
        out.attr("clock", "true")
        write_pin_head(out, kit, CLOCK, corner, max_transition)

        # write access energy
        for state, condition in ENERGY_STATES:
            with out.group("internal_power"):
                out.attr("when", f'"{condition}"')
                out.attr("related_pg_pin", power_pin)
                out.values("rise_power", "scalar", [[corner["energy"][state]["rise"]]])
                out.values("fall_power", "scalar", [[corner["energy"][state]["fall"]]])

        # write pulse width and period
        with out.group("timing"):
            out.attr("timing_type", "min_pulse_width")
            out.attr("related_pin", f'"{CLOCK}"')
            out.values("rise_constraint", "scalar", [[corner["width_high"]]])
            out.values("fall_constraint", "scalar", [[corner["width_low"]]])
        if corner["min_period"] is not None:
            with out.group("timing"):
                out.attr("timing_type", "minimum_period")
                out.attr("related_pin", f'"{CLOCK}"')
                out.values("rise_constraint", "scalar", [[corner["min_period"]]])
                out.values("fall_constraint", "scalar", [[corner["min_period"]]])


def write_constrained(out, kit, name, corner, max_transition):
    with open_pin(out, kit, name):
        write_pin_head(out, kit, name, corner, max_transition)
        for check in ("setup", "hold"):
            tables = corner["constraints"][check][name]
            with out.group("timing"):
                out.attr("timing_type", f"{check}_rising")
                out.attr("related_pin", f'"{CLOCK}"')
                out.values("rise_constraint", "clock_constraint", tables["rise"])
                out.values("fall_constraint", "clock_constraint", tables["fall"])


def write_read_data(out, kit, corner):
    with open_pin(out, kit, READ_DATA):
        write_pin_head(out, kit, READ_DATA, corner)
        out.attr("max_capacitance", number(corner["load_pf"][-1]))
        out.attr("min_capacitance", number(corner["load_pf"][0]))

        # The rising_edge arc gives the earliest change of dout0 after the next rising edge, so
        # the timer checks hold at the read-data flops against it.
        for timing_type, key in (("falling_edge", "read_fall_to_dout"), ("rising_edge", "rise_to_dout_change")):
            with out.group("timing"):
                out.attr("timing_type", timing_type)
                out.attr("timing_sense", "non_unate")
                out.attr("related_pin", f'"{CLOCK}"')
                for part in ARC_TABLES:
                    out.values(part, "read_delay", corner["arcs"][key][part])


def render(corner_name, corner, kit, source):
    out = Writer()
    out.line(f"/* Generated by sram/liberty.py from {source}; do not edit. */")
    library = f"{MACRO}_{corner_name}"
    with out.group("library", library):
        write_header(out, corner_name, corner)
        write_types(out, kit)
        out.line()

        with out.group("cell", MACRO):
            with out.group("memory"):
                for key, value in kit["memory"].items():
                    out.attr(key, value)
            for key, value in kit["flags"].items():
                out.attr(key, value)
            out.attr("area", kit["area"])
            out.attr("cell_leakage_power", number(corner["leakage"]))
            for name, voltage, pg_type in kit["pg_pins"]:
                with out.group("pg_pin", name):
                    out.attr("voltage_name", voltage)
                    out.attr("pg_type", pg_type)
            power_pin = next(name for name, _, pg_type in kit["pg_pins"] if pg_type == "primary_power")
            out.line()

            # write port 0
            clock_slew = corner["clk_slew_ns"][-1]
            write_clock(out, kit, corner, clock_slew, power_pin)
            for name in CONSTRAINED_PINS:
                write_constrained(out, kit, name, corner, corner["constraint_slew_ns"][-1])
            write_read_data(out, kit, corner)
            out.line()

            # write port 1 without timing
            for name in UNTIMED_PINS:
                with open_pin(out, kit, name):
                    write_pin_head(out, kit, name, corner)
    return out.text()


def bus_label(kit, name):
    pin = kit["pins"][name]
    if not pin["bus"]:
        return name
    fields = kit["types"][pin["bus_type"]]
    return f"{name}[{fields['bit_from']}:{fields['bit_to']}]"


# Read-back checks

def run_tool(command, label, path):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=CHECK_TIMEOUT)
    except OSError as error:
        return None, [f"{label} did not start: {error}"]
    except subprocess.TimeoutExpired:
        return None, [f"{label} ran past {CHECK_TIMEOUT} s"]
    output = result.stdout + result.stderr

    # Drop the file name before matching, so that a folder named like a message cannot match.
    problems = [line for line in output.splitlines()
                if re.search(r"warning|error", line.replace(str(path), ""), re.I)]
    if result.returncode != 0:
        problems.append(f"{label} exited with status {result.returncode}")
    return output, problems


def check_opensta(path, scratch):
    library = path.stem
    script = scratch / f"{library}.tcl"

    # write the smoke script
    script.write_text(
        f"read_liberty {{{path}}}\n"
        f"report_lib_cell {library}/{MACRO}\n"
        f"set pins [get_lib_pins {{{library}/{MACRO}/{READ_DATA}[0]}}]\n"
        f'puts "read data pins: [llength $pins]"\n'
        f'puts "liberty check done"\n'
    )
    output, problems = run_tool(["sta", "-no_init", "-exit", str(script)], "sta", path)
    if output is None:
        return problems

    # confirm the arcs
    if "liberty check done" not in output:
        problems.append("sta stopped before the end of its script")
    if "read data pins: 1" not in output:
        problems.append(f"sta did not find {READ_DATA}[0]")
    arcs = re.findall(r"^ (\S+) -> (\S+)\n  (.+)\n((?:  \S -> \S\n)+)", output, re.M)
    read_edges = {edges for source, sink, _, edges in arcs if (source, sink) == (CLOCK, f"{READ_DATA}[0]")}
    if not any("v -> " in edges for edges in read_edges) or not any("^ -> " in edges for edges in read_edges):
        problems.append(f"sta lacks the falling and rising {CLOCK} arcs to {READ_DATA}[0]")
    untimed = [f"{source} -> {sink}" for source, sink, _, _ in arcs
               if re.sub(r"\[.*", "", source) in UNTIMED_PINS or re.sub(r"\[.*", "", sink) in UNTIMED_PINS]
    if untimed:
        problems.append(f"sta shows arcs on port 1: {', '.join(untimed[:4])}")
    return problems


def check_yosys(path):
    output, problems = run_tool(["yosys", "-p", f'read_liberty -lib "{path}"'], "yosys", path)
    if output is not None and "End of script" not in output:
        problems.append("yosys stopped before the end of its script")
    return problems


def check_files(paths):
    for tool in ("sta", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH, so the views cannot be checked")
    failed = False
    with tempfile.TemporaryDirectory(prefix="liberty_check_") as scratch:
        for path in paths:
            for label, problems in (("sta", check_opensta(path, Path(scratch))), ("yosys", check_yosys(path))):
                if problems:
                    failed = True
                    say(f"{label} rejects {path.name}:")
                    for line in problems:
                        print(f"  {line}", flush=True)
                else:
                    say(f"{label} reads {path.name} cleanly")
    if failed:
        fail("read-back check failed")


# Command line

def main():
    parser = argparse.ArgumentParser(description="Write the Liberty views of the SRAM macro for each measured corner.")
    default_kit = os.path.join(os.environ.get("PDK_ROOT", "$PDK_ROOT"), "sky130A", "libs.ref", "sky130_sram_macros",
                               "lib", f"{MACRO}_TT_1p8V_25C.lib")
    parser.add_argument("--measured", default="sram/measured.json", help="measurements (JSON)")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--kit-lib", default=default_kit, help="the kit's Liberty view, read for structure only")
    parser.add_argument("--check", action="store_true", help="read the written views back with sta and yosys")
    parser.add_argument("--check-only", action="store_true", help="check the views already in --out, write nothing")
    args = parser.parse_args()
    start = time.monotonic()
    out_dir = Path(args.out)

    # check existing views only
    if args.check_only:
        paths = sorted(out_dir.glob(f"{MACRO}_*.lib"))
        if not paths:
            fail(f"no views of {MACRO} in {out_dir}")
        check_files(paths)
        say(f"done in {time.monotonic() - start:.1f} s")
        return

    # read inputs
    if "PDK_ROOT" not in os.environ and args.kit_lib == default_kit:
        fail("PDK_ROOT is not set and --kit-lib was not given")
    try:
        kit = read_kit(args.kit_lib)
        say(f"read structure of {MACRO} from {args.kit_lib}")
        corners = read_measured(args.measured)
        say(f"measurements valid for {', '.join(corners)}")
    except InputError as error:
        fail(str(error))

    # write one view per corner
    out_dir.mkdir(parents=True, exist_ok=True)
    source = shown_path(args.measured)
    paths = []
    for name, corner in corners.items():
        path = out_dir / f"{MACRO}_{name}.lib"
        path.write_text(render(name, corner, kit, source))
        paths.append(path)
        say(f"wrote {path}")
    say("port 1 pins without arcs or power: " + " ".join(bus_label(kit, name) for name in UNTIMED_PINS))

    if args.check:
        check_files(paths)
    say(f"done in {time.monotonic() - start:.1f} s")


if __name__ == "__main__":
    main()
