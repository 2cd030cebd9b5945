#!/usr/bin/env python3
# Scan shift check

import argparse
import itertools
import os
import re
import subprocess
import sys
import threading
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "simulate.sh"
BENCH = ROOT / "scripts" / "scan_shift.sv"
SRAM_MODEL = ROOT / "tb" / "models" / "sky130_sram_1kbyte_1rw1r_32x256_8.v"
SRAM_LIBERTY = "sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
CELL_LIBERTY = "sky130_fd_sc_hd__tt_025C_1v80.lib"
CHAIN_CLOCKS = ["clk"] * 7 + ["reg_clk"]
SHIFT_MODE = {"scan_en": 1, "test_mode": 1}
RUN_TIMEOUT = 90
REPORT_LIMIT = 20


class CheckError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.clocked_on = None
        self.sequential = False
        self.macro = False
        self.clock_gate = {}
        self.scan = {}


# Read pin directions, functions, clocks and scan pins of every cell
def parse_liberty(path, macro):
    cells = {}
    stack = []
    cell = None
    pin = None
    header = re.compile(r'^\s*([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{')
    attribute = re.compile(r'^\s*([A-Za-z_]\w*)\s*:\s*"?([^";]*)"?\s*;')
    with open(path) as liberty:
        for line in liberty:
            match = header.match(line)
            if match:
                group, argument = match.groups()
                argument = argument.split(",")[0].strip().strip('"')
                stack.append(group)
                if group == "cell":
                    cell = Cell(argument)
                    cell.macro = macro
                    cells[argument] = cell
                elif group in ("pin", "bus") and cell is not None:
                    pin = re.sub(r"\[.*", "", argument)
                elif group in ("ff", "latch", "statetable", "memory") and "test_cell" not in stack:
                    cell.sequential = True
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            if line.strip().startswith("}"):
                for _ in range(line.count("}") - line.count("{")):
                    if stack:
                        closed = stack.pop()
                        if closed in ("pin", "bus"):
                            pin = None
                        elif closed == "cell":
                            cell = None
                continue
            match = attribute.match(line)
            if not match or cell is None:
                continue
            name, value = match.groups()
            value = value.strip()
            in_test = "test_cell" in stack
            if name == "clocked_on" and not in_test:
                cell.clocked_on = value
            elif name == "clock_gating_integrated_cell":
                cell.clock_gate["kind"] = value
            elif pin is None:
                continue
            elif name == "signal_type" and in_test:
                cell.scan[value] = pin
            elif in_test:
                continue
            elif name == "direction":
                cell.directions[pin] = value
            elif name == "function" and stack[-1] in ("pin", "bus"):
                cell.functions[pin] = value
            elif name == "clock" and value == "true":
                cell.clock_pins.add(pin)
            elif name.startswith("clock_gate_") and name.endswith("_pin") and value == "true":
                cell.clock_gate[name[len("clock_gate_"):-len("_pin")]] = pin
    return cells


# Turn a Liberty function into a function of 0 and 1 inputs
def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    if not names <= set(inputs) or re.search(r"[^\w\s~&|^()]", expression):
        return None
    arguments = ", ".join(inputs)
    return eval(f"lambda {arguments}: ({expression}) & 1")


# Netlist

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"netlist line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind != "space":
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def bus_bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", 0)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise CheckError(f"netlist line {token[2]}: expected {expected or 'more'}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind == "escaped":
            return value
        if kind != "name":
            raise CheckError(f"netlist line {line}: expected a name, found {value!r}")
        return value

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    # Bits of a connection, most significant first
    def expression(self, netlist):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(netlist)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(netlist)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", value)
            if not match:
                raise CheckError(f"netlist line {line}: constant {value} not in binary")
            digits = match.group(2).replace("_", "").lower()
            width = int(match.group(1))
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            return bus_bits(name, (high, low))
        return bus_bits(name, netlist.widths.get(name))

    def parse(self):
        netlist = Netlist()
        self.take("module")
        netlist.module = self.identifier()
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.take()
                width = self.range()
                names = [self.identifier()]
                while self.peek()[1] == ",":
                    self.take(",")
                    names.append(self.identifier())
                self.take(";")
                for name in names:
                    if width is not None:
                        netlist.widths[name] = width
                    if value != "wire":
                        netlist.ports[name] = value
                continue
            if value == "assign":
                self.take()
                target = self.expression(netlist)
                self.take("=")
                source = self.expression(netlist)
                self.take(";")
                if len(target) != len(source):
                    raise CheckError(f"netlist line {line}: assign of unequal widths")
                netlist.assigns += list(zip(target, source))
                continue
            if kind in ("name", "escaped"):
                cell = self.identifier()
                name = self.identifier()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    pins[pin] = self.expression(netlist) if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                netlist.instances[name] = (cell, pins)
                continue
            raise CheckError(f"netlist line {line}: cannot read statement starting {value!r}")
        if self.peek()[0] != "end":
            raise CheckError(f"netlist line {self.peek()[2]}: more than one module")
        return netlist


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.outputs = {}
        self.functions = {}
        self.values = {}
        self.relations = {}

        # Map every port bit
        for name, direction in netlist.ports.items():
            for bit in bus_bits(name, netlist.widths.get(name)):
                if direction == "input":
                    self.drivers[bit] = ("port", bit, None)
                elif direction == "output":
                    self.outputs[bit] = bit
                else:
                    raise CheckError(f"inout port {name} is not supported")

        # Map every cell pin, leaving out tap and fill cells, which have none
        for instance, (cell_name, pins) in list(netlist.instances.items()):
            cell = cells.get(cell_name)
            if cell is None and not pins:
                del netlist.instances[instance]
                continue
            if cell is None:
                raise CheckError(f"cell {cell_name} of {instance} is in no library")
            for pin, bits in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise CheckError(f"pin {pin} of {instance} ({cell_name}) is in no library")
                for bit in bits:
                    if direction == "output":
                        if bit in self.drivers:
                            raise CheckError(f"net {bit} has two drivers")
                        self.drivers[bit] = ("cell", instance, pin)
                    else:
                        self.sinks[bit].append((instance, pin))

        # Treat assigns as buffers
        for target, source in netlist.assigns:
            if target in self.drivers:
                raise CheckError(f"net {target} has two drivers")
            self.drivers[target] = ("assign", source, None)
            self.sinks[source].append(("assign", target))
        self.propagate_constants()

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        return bits[0] if bits and len(bits) == 1 else None

    def cell_of(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def function(self, instance, output):
        cell = self.cell_of(instance)
        key = (cell.name, output)
        if key not in self.functions:
            inputs = sorted(pin for pin, direction in cell.directions.items() if direction == "input")
            text = cell.functions.get(output)
            self.functions[key] = (inputs, compile_function(text, inputs) if text else None)
        return self.functions[key]

    # Find the nets that shift mode holds constant, from its ports and the tie cells
    def propagate_constants(self):
        queue = []
        for net, driver in self.drivers.items():
            if driver[0] == "port" and re.sub(r"\[.*", "", net) in SHIFT_MODE:
                self.values[net] = SHIFT_MODE[re.sub(r"\[.*", "", net)]
                queue.append(net)
        for net in list(self.sinks):
            constant = re.fullmatch(r"1'b([01])", net)
            if constant:
                self.values[net] = int(constant.group(1))
                queue.append(net)
        for instance in self.netlist.instances:
            if not any(self.cell_of(instance).directions.get(pin) == "input"
                       for pin in self.netlist.instances[instance][1]):
                queue += self.settle(instance)

        while queue:
            net = queue.pop()
            for sink in self.sinks.get(net, []):
                if sink[0] == "assign":
                    if sink[1] not in self.values:
                        self.values[sink[1]] = self.values[net]
                        queue.append(sink[1])
                else:
                    queue += self.settle(sink[0])

    # Outputs of a cell that its constant inputs decide
    def settle(self, instance):
        cell = self.cell_of(instance)
        if cell.sequential or cell.macro:
            return []
        decided = []
        for output, direction in cell.directions.items():
            net = self.pin_net(instance, output)
            if direction != "output" or net is None or net in self.values:
                continue
            inputs, evaluate = self.function(instance, output)
            if evaluate is None:
                continue
            known = {name: self.value(self.pin_net(instance, name)) for name in inputs}
            result = self.evaluate(evaluate, inputs, known)
            if result is not None:
                self.values[net] = result
                decided.append(net)
        return decided

    def value(self, net):
        return self.values.get(net)

    # Evaluate over every value of the unknown inputs, None unless all agree
    @staticmethod
    def evaluate(evaluate, inputs, known):
        free = [name for name in inputs if known.get(name) is None]
        results = set()
        for choice in itertools.product((0, 1), repeat=len(free)):
            values = dict(known)
            values.update(zip(free, choice))
            results.add(evaluate(**values))
            if len(results) > 1:
                return None
        return results.pop()

    # 0 where the output follows the input in shift mode, 1 where it inverts it
    def relation(self, instance, input_pin, output):
        key = (instance, input_pin, output)
        if key not in self.relations:
            self.relations[key] = self.find_relation(instance, input_pin, output)
        return self.relations[key]

    def find_relation(self, instance, input_pin, output):
        inputs, evaluate = self.function(instance, output)
        if evaluate is None:
            return None
        known = {name: self.value(self.pin_net(instance, name)) for name in inputs if name != input_pin}
        outputs = []
        for level in (0, 1):
            known[input_pin] = level
            outputs.append(self.evaluate(evaluate, inputs, known))
        if outputs == [0, 1]:
            return 0
        if outputs == [1, 0]:
            return 1
        return None


# Chains

# Scan inputs and scan outputs reached through cells that pass the net in shift mode
def forward(design, start, parity):
    reached = []
    queue = [(start, parity)]
    seen = {start}
    while queue:
        net, inversion = queue.pop()
        if net in design.outputs and net.startswith("scan_out["):
            reached.append(("port", net, inversion))
        for sink in design.sinks.get(net, []):
            if sink[0] == "assign":
                targets = [(sink[1], inversion)]
            else:
                instance, pin = sink
                cell = design.cell_of(instance)
                if cell.scan.get("test_scan_in") == pin:
                    reached.append(("flop", instance, inversion))
                    continue
                if cell.sequential or cell.macro:
                    continue
                targets = []
                for output, direction in cell.directions.items():
                    if direction != "output":
                        continue
                    relation = design.relation(instance, pin, output)
                    bit = design.pin_net(instance, output)
                    if relation is not None and bit is not None:
                        targets.append((bit, inversion ^ relation))
            for bit, bit_parity in targets:
                if bit not in seen:
                    seen.add(bit)
                    queue.append((bit, bit_parity))
    return reached


# Clock port and edge parity behind a clock net, or the reason there is none
def clock_source(design, net, memo):
    trail = []
    parity = 0
    while True:
        if net in memo:
            result = memo[net]
            if not isinstance(result, str):
                result = (result[0], result[1] ^ parity)
            break
        trail.append((net, parity))
        driver = design.drivers.get(net)
        if driver is None or len(trail) > 200:
            result = f"clock net {net or 'unconnected'} traces to no clock port"
            break
        kind, source, pin = driver
        if kind == "port":
            result = (source, parity)
            break
        if kind == "assign":
            net = source
            continue

        # Pass open clock gates
        cell = design.cell_of(source)
        if cell.clock_gate:
            gate_pins = (cell.clock_gate.get("test"), cell.clock_gate.get("enable"))
            if not any(design.value(design.pin_net(source, each)) == 1 for each in gate_pins if each):
                result = f"clock gate {source} is closed in shift mode"
                break
            net = design.pin_net(source, cell.clock_gate["clock"])
            continue

        # Pass buffers, inverters and gates held open in shift mode
        passing = []
        if not cell.sequential and not cell.macro:
            for input_pin, direction in cell.directions.items():
                if direction == "input":
                    relation = design.relation(source, input_pin, pin)
                    if relation is not None:
                        passing.append((input_pin, relation))
        if len(passing) != 1:
            result = f"clock net {net} is driven by {source}, which does not pass a clock in shift mode"
            break
        parity ^= passing[0][1]
        net = design.pin_net(source, passing[0][0])

    # Each net of the trail lies bit_parity inversions behind the start, so the port lies
    # the rest of the way behind it
    for bit, bit_parity in trail:
        memo[bit] = result if isinstance(result, str) else (result[0], result[1] ^ bit_parity)
    return result


def trace_chains(design):
    scan_in = sorted((bit for bit, driver in design.drivers.items()
                      if driver[0] == "port" and bit.startswith("scan_in[")),
                     key=lambda bit: int(bit[8:-1]))
    if len(scan_in) != len(CHAIN_CLOCKS):
        raise CheckError(f"{len(scan_in)} scan inputs, expected {len(CHAIN_CLOCKS)}")

    problems = []
    chains = []
    owner = {}
    clock_memo = {}
    for index, start in enumerate(scan_in):
        flops = []
        clocks = set()
        parity = 0
        net = start
        end = None
        while True:
            reached = forward(design, net, parity)
            if len(reached) != 1:
                where = flops[-1] if flops else start
                if reached:
                    names = ", ".join(item[1] for item in reached[:4])
                    problems.append(f"chain {index}: forks after {where} into {names}")
                else:
                    problems.append(f"chain {index}: breaks after {where}, which reaches no scan input or output")
                break
            kind, name, parity = reached[0]
            if kind == "port":
                end = name
                break
            if name in owner:
                problems.append(f"chain {index}: {name} is already on chain {owner[name]}")
                break
            owner[name] = index
            flops.append(name)
            cell = design.cell_of(name)

            # Check the scan enable and the clock of each flop
            enable = cell.scan.get("test_scan_enable")
            if enable is None or design.value(design.pin_net(name, enable)) != 1:
                problems.append(f"chain {index}: scan enable of {name} is not 1 in shift mode")
            clock_pin = next(iter(cell.clock_pins), None)
            clock = clock_source(design, design.pin_net(name, clock_pin), clock_memo)
            if isinstance(clock, str):
                problems.append(f"chain {index}: clock of {name}: {clock}")
            else:
                falling = (cell.clocked_on or "").startswith("!")
                clocks.add((clock[0], "falling" if clock[1] ^ falling else "rising"))

            # Follow the scan output, or the inverted one where only that is used
            output = cell.scan.get("test_scan_out")
            inverted = cell.scan.get("test_scan_out_inverted")
            if output and design.pin_net(name, output):
                net = design.pin_net(name, output)
            elif inverted and design.pin_net(name, inverted):
                net = design.pin_net(name, inverted)
                parity ^= 1
            else:
                problems.append(f"chain {index}: scan output of {name} is unconnected")
                break

        expected_end = f"scan_out[{index}]"
        if end is not None and end != expected_end:
            problems.append(f"chain {index}: ends on {end}")
        if end is not None and not flops:
            problems.append(f"chain {index}: holds no flop")
        if len(clocks) > 1:
            problems.append(f"chain {index}: mixes clocks " + ", ".join(f"{port} {edge}" for port, edge in sorted(clocks)))
        if clocks and {port for port, _ in clocks} != {CHAIN_CLOCKS[index]}:
            problems.append(f"chain {index}: runs on " + ", ".join(sorted({port for port, _ in clocks}))
                            + f", expected {CHAIN_CLOCKS[index]}")
        chains.append({"flops": flops, "parity": parity, "clocks": clocks, "end": end})

    # Every register must sit on a chain
    unchained = []
    for instance, (cell_name, _) in design.netlist.instances.items():
        cell = design.cells[cell_name]
        if cell.sequential and not cell.macro and not cell.clock_gate and instance not in owner:
            unchained.append(f"{instance} ({cell_name})")
    if unchained:
        problems.append(f"{len(unchained)} registers on no chain, first: " + ", ".join(unchained[:5]))
    return chains, problems


# Simulation

def simulate(work, netlist_path, chains, shifts):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    models = Path(pdk_root) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    sources = [SRAM_MODEL, models / "primitives.v", models / "sky130_fd_sc_hd.v", netlist_path, BENCH]
    for path in sources:
        if not path.is_file():
            raise CheckError(f"missing input {path}")
    file_list = work / "files.f"
    file_list.write_text("\n".join(["+define+FUNCTIONAL", "+define+UNIT_DELAY="] + [str(path) for path in sources]) + "\n")

    plusargs = [f"+shifts={shifts}"]
    for index, chain in enumerate(chains):
        on_reg_clk = int(CHAIN_CLOCKS[index] == "reg_clk")
        plusargs += [f"+length{index}={len(chain['flops'])}", f"+invert{index}={chain['parity']}",
                     f"+reg_clk{index}={on_reg_clk}"]
    command = [str(SIMULATE), str(file_list), "scan_shift_tb"] + plusargs

    # Stop a run that hangs, since the bench may wait on a signal that never comes
    passed = False
    with open(work / "simulation.log", "w") as log, subprocess.Popen(
        command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True
    ) as process:
        watchdog = threading.Timer(RUN_TIMEOUT, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            if "warning" in line:
                continue
            print(f"  {line.rstrip()}", flush=True)
            if line.startswith("SHIFT PASS"):
                passed = True
        status = process.wait()
        if not watchdog.is_alive():
            status = "timeout"
        watchdog.cancel()
    return passed and status == 0, status


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation of a stabilizer netlist")
    parser.add_argument("netlist", type=Path, help="placed or routed netlist with stitched chains")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "scan_shift")
    parser.add_argument("--shifts", type=int, default=0,
                        help="shift cycles, twice the longest chain and 16 more unless given")
    arguments = parser.parse_args()

    try:
        start = time.monotonic()
        if not arguments.netlist.is_file():
            raise CheckError(f"no netlist at {arguments.netlist}")
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            raise CheckError("PDK_ROOT is not set")
        libraries = Path(pdk_root) / "sky130A" / "libs.ref"
        print("scan_shift: reading the cell libraries", flush=True)
        cells = parse_liberty(libraries / "sky130_fd_sc_hd" / "lib" / CELL_LIBERTY, macro=False)
        cells.update(parse_liberty(libraries / "sky130_sram_macros" / "lib" / SRAM_LIBERTY, macro=True))

        print(f"scan_shift: reading {arguments.netlist}", flush=True)
        netlist = Parser(tokenize(arguments.netlist.read_text())).parse()
        design = Design(netlist, cells)
        print(f"scan_shift: {len(netlist.instances)} instances, tracing the chains", flush=True)
        chains, problems = trace_chains(design)
        for index, chain in enumerate(chains):
            clocks = ", ".join(f"{port} {edge}" for port, edge in sorted(chain["clocks"])) or "none"
            last = chain["flops"][-1] if chain["flops"] else "none"
            polarity = "inverted" if chain["parity"] else "true"
            print(f"scan_shift: chain {index}: {len(chain['flops'])} flops, {clocks}, {polarity}, last {last}")
        print(f"scan_shift: trace took {time.monotonic() - start:.1f} s", flush=True)
        if problems:
            for problem in problems[:REPORT_LIMIT]:
                print(f"scan_shift: FAIL: {problem}")
            if len(problems) > REPORT_LIMIT:
                print(f"scan_shift: FAIL: {len(problems) - REPORT_LIMIT} more problems")
            print("scan_shift: 0 passed, 1 failed")
            return 1

        # Shift every chain in the netlist
        work = arguments.work
        work.mkdir(parents=True, exist_ok=True)
        shifts = arguments.shifts or 2 * max(len(chain["flops"]) for chain in chains) + 16
        print(f"scan_shift: simulating {shifts} shift cycles", flush=True)
        start = time.monotonic()
        passed, status = simulate(work, arguments.netlist.resolve(), chains, shifts)
        print(f"scan_shift: simulation took {time.monotonic() - start:.1f} s, exit {status}", flush=True)
    except CheckError as error:
        print(f"scan_shift: cannot run: {error}", file=sys.stderr)
        return 2

    if not passed:
        print("scan_shift: 0 passed, 1 failed")
        return 1
    print("scan_shift: 1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
