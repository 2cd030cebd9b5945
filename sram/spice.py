# SRAM macro decks

import json
import os
import re

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
ROWS = 128
COLS = 64
WORD_BITS = 32
CELL = "sky130_fd_bd_sram__openram_dp_cell"
ARRAY_PATH = "xmem.xbank0.xbitcell_array.xbitcell_array"


class Corner:
    def __init__(self, name, process, vdd, temp):
        self.name, self.process, self.vdd, self.temp = name, process, vdd, temp


CORNERS = {
    "ss": Corner("ss_100C_1v60", "ss", 1.60, 100),
    "tt": Corner("tt_025C_1v80", "tt", 1.80, 25),
    "ff": Corner("ff_n40C_1v95", "ff", 1.95, -40),
}


def corner_by_name(name):
    for corner in CORNERS.values():
        if corner.name == name or corner.process == name:
            return corner
    raise SystemExit("sram: unknown corner " + name)


def kit_file(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SystemExit("sram: PDK_ROOT is not set")
    path = os.path.join(root, "sky130A", *parts)
    if not os.path.isfile(path):
        raise SystemExit("sram: kit file missing: " + path)
    return path


def wire_loads():
    """Load of each net class in fF: the layout's wiring, and the drawn junctions that the kit's
    netlist leaves out (their mean over 0 V and the supply), from sram/wire_load.json."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "wire_load.json")
    loads = {}
    for name, entry in json.load(open(path))["classes"].items():
        devices = entry.get("device_ff_at_0v_and_vdd", {})
        junctions = 0.0
        if devices:
            junctions = sum(drawn - kit for drawn, kit in zip(devices["with_drawn_junctions"],
                                                              devices["without_junction_area"])) / 2
        loads[name] = round(entry["wire_ff"]["mean"] + max(junctions, 0.0), 2)
    return loads


TOP_LOADS = {"rbl_bl_0": ["rbl_bl0"], "rbl_bl_1": ["rbl_bl1"], "clk0": ["clk0"], "clk_buf0": ["clk_buf0"],
             "dout0": ["dout0[%d]" % bit for bit in range(WORD_BITS)], "s_en0": ["s_en0"], "p_en_bar0": ["p_en_bar0"]}
BANK_LOADS = {"sel0": ["sel0_0", "sel0_1"]}


def macro_netlist():
    return kit_file("libs.ref", "sky130_sram_macros", "spice", MACRO + ".spice")


def model_lib():
    return kit_file("libs.tech", "combined", "sky130.lib.spice")


def drop_mismatch(expression):
    """An expression without its additive terms in MC_MM_SWITCH, which the corner libraries set to 0."""
    terms, depth, current = [], 0, ""
    for char in expression:
        depth += {"(": 1, ")": -1}.get(char, 0)
        if char in "+-" and depth == 0 and current and not re.search(r"[0-9.][eE]$", current):
            terms.append(current)
            current = char
        else:
            current += char
    terms.append(current)
    return "".join(term for term in terms if "MC_MM_SWITCH" not in term)


def write_latch_models(path):
    """The bit cells' device models as shared cards.

    The kit's latch models sit inside a subcircuit with mismatch terms in the device size, so ngspice
    copies the card for every one of the 137,000 devices and its input stage slows with the square
    of their number. With mismatch off the terms are zero, and one card serves every device.
    """
    cards = []
    for device in ("special_nfet_latch", "special_pfet_latch"):
        text = open(kit_file("libs.ref", "sky130_fd_pr", "spice", "sky130_fd_pr__%s.pm3.spice" % device)).read()
        text = re.sub(r"\{([^{}]*)\}", lambda m: "{" + drop_mismatch(m.group(1)) + "}", text.replace("\r", ""))
        lines = text.split("\n")
        first = [i for i, l in enumerate(lines) if l.lower().startswith(".model")]
        last = [i for i, l in enumerate(lines) if l.lower().startswith(".ends")]
        if not first or not last:
            raise SystemExit("sram: no model card in the kit's %s file" % device)
        card = "\n".join(lines[first[0]:last[0]])
        if re.search(r"\{[^{}]*\b(l|w|mult)\b[^{}]*\}", card):
            raise SystemExit("sram: the %s card still depends on the device size" % device)
        cards.append(card.replace("sky130_fd_pr__%s__model" % device, "shared_%s" % device))
    with open(path, "w") as out:
        out.write("* Bit-cell device models, shared\n" + "\n".join(cards) + "\n")


LATCH_LINE = re.compile(r"^X(\w+) (\S+ \S+ \S+ \S+) sky130_fd_pr__(special_[np]fet_latch) (.*)$", re.M)


ZERO_GEOMETRY = "ad=0 as=0 pd=0 ps=0 nrd=0 nrs=0"


def shared_devices(text):
    """Bit-cell devices as plain transistors on the shared cards, with the kit subcircuit's zero
    junction geometry, which the transistor's own defaults would not give."""
    return LATCH_LINE.sub(lambda m: "M%s %s shared_%s %s %s" % (m.group(1), m.group(2), m.group(3), m.group(4),
                                                               ZERO_GEOMETRY), text)


# Kit netlist, kept as text blocks by subcircuit
class Netlist:
    def __init__(self, path):
        self.order = []
        self.text = {}
        self.ports = {}
        self.instances = {}
        current = None
        block = []
        for line in open(path).read().split("\n"):
            head = line.split()[0].upper() if line.split() else ""
            if head == ".SUBCKT":
                current = line.split()[1]
                block = [line]
            elif current is not None:
                block.append(line)
                if head == ".ENDS":
                    self.order.append(current)
                    self.text[current] = "\n".join(block)
                    current = None
        for name, text in self.text.items():
            flat = text.replace("\n+", " ")
            lines = [l.split() for l in flat.split("\n") if l.strip() and not l.startswith("*")]
            self.ports[name] = [t for t in lines[0][2:] if "=" not in t]
            self.instances[name] = []
            for tokens in lines[1:]:
                if tokens[0][0] in "Xx":
                    nets = [t for t in tokens[1:] if "=" not in t]
                    self.instances[name].append((tokens[0], nets[-1], nets[:-1]))

    def paths_of(self, wanted, top=MACRO, prefix="xmem"):
        found = []
        for inst, sub, _ in self.instances[top]:
            here = prefix + "." + inst.lower()
            if sub in wanted:
                found.append(here)
            elif sub in self.instances:
                found.extend(self.paths_of(wanted, sub, here))
        return found


def cell_of(address, bit):
    """Row and column of one bit: addr0[7:1] selects the row, addr0[0] the column of a pair."""
    return address >> 1, 2 * bit + (address & 1)


def array_text(netlist, kept_rows, memory, wire):
    """The bit-cell array with whole cells on the rows a deck drives, and, on the other rows, the
    devices that touch the bit lines lumped by stored value, which keeps their junction load and
    leakage while their word lines stay low."""
    ports = netlist.ports["bitcell_array"]
    lines = [".SUBCKT bitcell_array " + " ".join(ports)]
    for row in sorted(kept_rows):
        for column in range(COLS):
            lines.append("Xbit_r%d_c%d bl_0_%d br_0_%d bl_1_%d br_1_%d wl_0_%d wl_1_%d vdd gnd %s"
                         % (row, column, column, column, column, column, row, row, CELL))
    others = [r for r in range(ROWS) if r not in kept_rows]
    device = "shared_special_nfet_latch"
    for column in range(COLS):
        ones = sum(memory.get((r, column), 0) for r in others)
        zeros = len(others) - ones
        for value, count in ((1, ones), (0, zeros)):
            if count == 0:
                continue
            q, q_bar = ("vdd", "gnd") if value else ("gnd", "vdd")
            tag = "%d_c%d" % (value, column)
            lines.append("Moff_bl0_%s bl_0_%d gnd %s gnd %s W=0.21 L=0.15 m=%d %s" % (tag, column, q, device, count, ZERO_GEOMETRY))
            lines.append("Moff_br0_%s br_0_%d gnd %s gnd %s W=0.21 L=0.15 m=%d %s" % (tag, column, q_bar, device, count, ZERO_GEOMETRY))
            lines.append("Moff_bl1_%s %s gnd bl_1_%d gnd %s W=0.21 L=0.15 m=%d %s" % (tag, q, column, device, count, ZERO_GEOMETRY))
            lines.append("Moff_br1_%s %s gnd br_1_%d gnd %s W=0.21 L=0.15 m=%d %s" % (tag, q_bar, column, device, count, ZERO_GEOMETRY))
        if others:
            taps = 2 * len(others)
            lines.append("Mtap_bl1_c%d gnd gnd bl_1_%d gnd %s w=0.21 l=0.08 m=%d %s" % (column, column, device, taps, ZERO_GEOMETRY))
            lines.append("Mtap_br1_c%d gnd gnd br_1_%d gnd %s w=0.21 l=0.08 m=%d %s" % (column, column, device, taps, ZERO_GEOMETRY))
    if wire:
        for column in range(COLS):
            for side in ("bl_0", "br_0", "bl_1", "br_1"):
                lines.append("Cwire_%s_%d %s_%d gnd %gf" % (side, column, side, column, wire[side]))
        for row in range(ROWS):
            for side in ("wl_0", "wl_1"):
                lines.append("Cwire_%s_%d %s_%d gnd %gf" % (side, row, side, row, wire[side]))
    lines.append(".ENDS bitcell_array")
    return shared_devices("\n".join(lines))


INPUT_STAGE = ("Xcontrol0", "Xrow_address0 ", "Xcol_address0", "Xwmask_dff0", "Xdata_dff0", "C", "R", ".")


CONTROL_LOADS = ("s_en0", "p_en_bar0", "sel0")


def write_netlist(path, kept_rows, memory, wire=None, input_stage=False, control=True):
    """The kit's macro netlist with its bit-cell array written for one deck.

    The input stage keeps port 0's control logic and input flops with the clock buffer's whole load,
    for the setup and hold sweeps, which judge the flops alone; the bank is left out and the replica
    bit line held at the supply, as it is while precharged.
    """
    netlist = Netlist(macro_netlist())
    write_latch_models(os.path.join(os.path.dirname(path), "latch_models.spice"))
    if wire and not control:
        wire = {kind: value for kind, value in wire.items() if kind not in CONTROL_LOADS}
    blocks = []
    for name in netlist.order:
        if name == "bitcell_array":
            blocks.append(array_text(netlist, kept_rows, memory, wire))
        elif name == "bank" and wire and not input_stage:
            extra = ["Cwire_%s %s gnd %gf" % (net, net, wire[kind]) for kind, nets in BANK_LOADS.items()
                     for net in nets if kind in wire]
            text = shared_devices(netlist.text[name]).rstrip().split("\n")
            blocks.append("\n".join(text[:-1] + extra + text[-1:]))
        elif name == MACRO and wire:
            extra = ["Cwire_%s %s vssd1 %gf" % (re.sub(r"\W", "_", net), net, wire[kind])
                     for kind, nets in TOP_LOADS.items() for net in nets if kind in wire]
            text = shared_devices(netlist.text[name]).rstrip().replace("\n+", " ").split("\n")
            if input_stage:
                text = [l for l in text if l.startswith(INPUT_STAGE) or not l.strip() or l.startswith("*")]
                extra = [l for l in extra if "rbl" not in l and "dout" not in l and "_en" not in l] + ["Rreplica rbl_bl0 vccd1 1"]
            blocks.append("\n".join(text[:-1] + extra + text[-1:]))
        else:
            blocks.append(shared_devices(netlist.text[name]))
    # The layout's net names end in '#', which the simulator leaves out of a written state, so a run
    # restarted from it would lose those nodes
    text = "\n".join(re.sub(r"#", "_h", line) if not line.startswith("*") else line
                     for line in "\n\n".join(blocks).split("\n"))
    with open(path, "w") as out:
        out.write("* %s for one deck, rows kept whole: %s\n" % (MACRO, "all" if len(kept_rows) == ROWS else
                                                             " ".join(str(r) for r in sorted(kept_rows))))
        out.write(text + "\n")
    return netlist


def net(pin):
    """Top-level net of a macro pin, without brackets, which ngspice reads as vector indices."""
    match = re.match(r"(\w+)\[(\d+)\]$", pin)
    return match.group(1) + "_" + match.group(2) if match else pin


class Cycle:
    """One clk0 cycle: the inputs that the rise at its start samples."""

    def __init__(self, csb=1, web=1, address=0, data=0, mask=0xF):
        self.csb, self.web, self.address, self.data, self.mask = csb, web, address, data, mask

    def level(self, pin):
        name, index = (pin.split("[")[0], int(pin.split("[")[1][:-1])) if "[" in pin else (pin, 0)
        value = {"csb0": self.csb, "web0": self.web, "addr0": self.address, "din0": self.data,
                 "wmask0": self.mask}[name]
        return (value >> index) & 1


class Deck:
    """A sequence of clk0 cycles at one corner, with the macro's state at time zero.

    Inputs change in the middle of the low phase before the rise that samples them, unless
    edges[pin][cycle] gives the change's time against that rise (negative for before it).
    """

    def __init__(self, corner, cycles, memory, period=14.5, high=4.5, clock_slew=0.1,
                 input_slew=0.1, load=0.005, wire=True, full=False, title="SRAM port-0 deck"):
        self.corner = corner
        self.cycles = cycles
        self.memory = memory
        self.period, self.high = period, high
        self.clock_slew, self.input_slew = clock_slew, input_slew
        self.load = load
        self.wire = wire_loads() if wire else None
        self.full = full
        self.title = title
        self.edges = {}
        self.highs = {}
        self.periods = {}
        self.port1_row = None
        self.input_stage = False
        self.measures = []
        self.step = 0.05
        self.max_step = None
        self.start = 1.0
        self.settle = 0.0
        self.options = "reltol=1e-3"
        self.stop = None
        self.threads = 1
        self.origin = 0.0
        self.state = None
        self.cells = None
        self.dumps = []
        self.transient_op = True
        self.control_load = True

    # Clock edges, on the time axis of this run, which starts at origin
    def rise(self, k):
        elapsed = sum(self.periods.get(j, self.period) for j in range(k))
        return self.start + elapsed + 0.5 * self.clock_slew / 0.8 - self.origin

    def fall(self, k):
        return self.rise(k) + self.highs.get(k, self.high)

    def kept_rows(self):
        if self.input_stage:
            return set()
        if self.full:
            return set(range(ROWS))
        rows = {c.address >> 1 for c in self.cycles if c.csb == 0}
        if self.port1_row is not None:
            rows.add(self.port1_row)
        return rows

    # Waveforms
    def clock_points(self):
        ramp = self.clock_slew / 0.8
        points = [(-self.origin, 0.0)]
        for k in range(len(self.cycles)):
            r, f = self.rise(k), self.fall(k)
            points += [(r - ramp / 2, 0.0), (r + ramp / 2, 1.0), (f - ramp / 2, 1.0), (f + ramp / 2, 0.0)]
        return points

    def input_points(self, pin):
        ramp = self.input_slew / 0.8
        level = self.cycles[0].level(pin)
        points = [(-self.origin, float(level))]
        for k in range(1, len(self.cycles)):
            new = self.cycles[k].level(pin)
            if new == level:
                continue
            low_phase = self.periods.get(k - 1, self.period) - self.highs.get(k - 1, self.high)
            at = self.rise(k) + self.edges.get(pin, {}).get(k, -low_phase / 2)
            points += [(at - ramp / 2, float(level)), (at + ramp / 2, float(new))]
            level = new
        return points

    def port1_pulse(self):
        """Port 1 is clocked once, early in the first cycle, and then held low as the block ties it:
        deselected, or, for port1_row, selected on that row, as its flops may power up."""
        ramp = self.clock_slew / 0.8
        at = self.settle + 0.2
        return [(t - self.origin, v) for t, v in
                [(0.0, 0.0), (at, 0.0), (at + ramp, 1.0), (at + 0.3, 1.0), (at + 0.3 + ramp, 0.0)]]

    @staticmethod
    def pwl(name, node, points, vdd):
        # Cut a restarted run's waveform at its time zero
        points = sorted(points)
        before = [p for p in points if p[0] < 0]
        after = [p for p in points if p[0] >= 0]
        if before:
            t0, v0 = before[-1]
            if after:
                t1, v1 = after[0]
                level = v0 + (v1 - v0) * (0 - t0) / (t1 - t0)
            else:
                level = v0
            after = [(0.0, level)] + [p for p in after if p[0] > 0]
        body = " ".join("%.6gn %.6g" % (t, v * vdd) for t, v in after)
        return "%s %s 0 PWL(%s)" % (name, node, body)

    def cell_nodes(self):
        """Storage nodes of every whole cell, with the level its contents give them."""
        nodes = []
        for row in sorted(self.kept_rows()):
            for column in range(COLS):
                value = self.cells.get((row, column), 0) if self.cells is not None else 0
                path = "%s.xbit_r%d_c%d" % (ARRAY_PATH, row, column)
                nodes.append(("%s.q" % path, value))
                nodes.append(("%s.q_bar" % path, 1 - value))
        return nodes

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        netlist = write_netlist(os.path.join(folder, "macro.spice"), self.kept_rows(), self.memory, self.wire,
                                self.input_stage, self.control_load)
        pins = netlist.ports[MACRO]
        corner = self.corner
        vdd = corner.vdd
        lines = [self.title,
                 ".lib %s %s" % (model_lib(), corner.process),
                 ".include latch_models.spice",
                 ".include macro.spice",
                 ".temp %g" % corner.temp,
                 ".options %s" % self.options,
                 "Vdd vccd1 0 %g" % vdd,
                 "Vss vssd1 0 0",
                 self.pwl("Vclk0", "clk0", self.clock_points(), vdd),
                 self.pwl("Vclk1", "clk1", self.port1_pulse(), vdd),
                 "Vcsb1 csb1 0 %g" % (0 if self.port1_row is not None else vdd)]
        for pin in pins:
            base = pin.split("[")[0]
            if base in ("addr0", "din0", "wmask0", "csb0", "web0"):
                lines.append(self.pwl("V" + net(pin), net(pin), self.input_points(pin), vdd))
            elif base == "addr1":
                index = int(pin.split("[")[1][:-1])
                level = (((self.port1_row or 0) << 1) >> index) & 1
                lines.append("V%s %s 0 %g" % (net(pin), net(pin), level * vdd))
            elif base in ("dout0", "dout1") and self.input_stage:
                lines.append("Rload_%s %s 0 1meg" % (net(pin), net(pin)))
            elif base == "dout0":
                lines.append("Cload_%s %s 0 %gp" % (net(pin), net(pin), self.load))
            elif base == "dout1":
                lines.append("Cload_%s %s 0 1f" % (net(pin), net(pin)))
        lines.append("Xmem " + " ".join(net(p) for p in pins) + " " + MACRO)
        # Initial state: every node of a restarted run, else the cells' contents
        if self.state:
            lines.append(".include %s" % os.path.abspath(self.state))
        elif self.cells is not None:
            with open(os.path.join(folder, "cells.ic"), "w") as out:
                for node, value in self.cell_nodes():
                    out.write(".ic v(%s)=%g\n" % (node, value * vdd))
            lines.append(".include cells.ic")
        stop = self.stop if self.stop is not None else self.rise(len(self.cycles))
        lines.append(".control")
        # Keep only the waveforms that the measures read
        saved = sorted(set(re.findall(r"\b([vi]\([\w.]+\))", "\n".join(self.measures))))
        lines.append("save " + " ".join(saved))
        # Halt at each dump time to write every node's voltage, then go on
        # A run from the cells' contents starts every other node at 0 V and settles before the first edge,
        # since the transient operating point would not keep the contents. A restarted run takes every
        # node's voltage as it is, with no operating point.
        start = "tran %gn %gn%s%s" % (self.step, stop, " 0 %gn" % self.max_step if self.max_step else "",
                                      " uic" if self.cells is not None or self.state else "")
        for at, name in sorted(self.dumps):
            lines += ["stop when time > %gn" % at, start, "wrnodev %s" % name, "delete all"]
            start = "resume"
        if self.dumps:
            lines.append("resume")
        else:
            lines.append(start)
        lines += self.measures
        lines.append(".endc")
        lines.append(".end")
        with open(os.path.join(folder, "deck.sp"), "w") as out:
            out.write("\n".join(lines) + "\n")
        # hs mode keeps only the model bins a device uses, which the kit's binned models need
        with open(os.path.join(folder, ".spiceinit"), "w") as out:
            out.write("set ngbehavior=hs\nset num_threads=%d\n" % self.threads)
            # Find the operating point by a short transient: Newton's method alone fails on the idle
            # port's floating bit lines and falls back to slow gmin stepping. A restarted run holds
            # every node, so it needs none.
            if self.transient_op and not self.state and self.cells is None:
                out.write("optran 0 0 0 10p 2n 0\n")
        return os.path.join(folder, "deck.sp")
