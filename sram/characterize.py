#!/usr/bin/env python3
# SRAM macro characterization

import argparse
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spice import (MACRO, ROWS, COLS, CELL, CORNERS, Cycle, Deck, Netlist, cell_of, corner_by_name, macro_netlist,  # noqa: E402
                   model_lib, shared_devices, wire_loads, write_latch_models, write_netlist)

CORNER_NAMES = [c.name for c in CORNERS.values()]

# Table indexes: clk0 slews and dout0 loads around the layout's, and the input slews at the pins
CLOCK_SLEWS = [0.05, 0.40]
LOADS = [0.002, 0.030]
CONSTRAINT_RELATED_SLEW = 0.15
CONSTRAINT_SLEWS = [0.10, 1.00]
MID_SLEW = 0.15
MID_LOAD = 0.010

# Words of the read sequence: a field read steps the address by 15, which flips addr0[0] and
# reads the partner column; a strip read steps it by 30 and keeps the column
FIRST = 0x54
PARTNER = FIRST ^ 1
SAME_COLUMN = PARTNER + 30
PATTERN = 0x5A5AA5A5
INVERSE = PATTERN ^ 0xFFFFFFFF

# Input flops: the slave latch's inner node of the flop behind each pin
FLOP_NODES = dict(
    [("addr0[0]", "xmem.xcol_address0.xdff_r0_c0.on")]
    + [("addr0[%d]" % b, "xmem.xrow_address0.xdff_r%d_c0.on" % (b - 1)) for b in range(1, 8)]
    + [("din0[%d]" % b, "xmem.xdata_dff0.xdff_r0_c%d.on" % b) for b in range(32)]
    + [("wmask0[%d]" % b, "xmem.xwmask_dff0.xdff_r0_c%d.on" % b) for b in range(4)]
    + [("csb0", "xmem.xcontrol0.xctrl_dffs.xdff_r0_c0.xdff_buf_dff.on"),
       ("web0", "xmem.xcontrol0.xctrl_dffs.xdff_r1_c0.xdff_buf_dff.on")])
PIN_GROUPS = ["addr0", "din0", "wmask0", "csb0", "web0"]

# Setup and hold: an input passes when its flop takes the new value within 10% of its clock-to-q
# with the input settled long before, and keeps it
PUSHOUT = 1.10
SEARCH_RANGE = (-0.8, 1.4)
SEARCH_DECKS = 4
TESTS_PER_DIRECTION = 5
CONSTRAINT_PERIOD = 4.0


def narrowed(bounds, passes, fails, what):
    """The bracket after one deck: the least point that passes with no failure above it, and the
    greatest failure below that. The old upper bound counts as a pass and the old lower as a failure,
    so bits that differ slightly can only widen the answer upward."""
    low, high = bounds
    passes = passes + [high]
    fails = fails + [low]
    beyond = [p for p in passes if not any(f >= p for f in fails)]
    if not beyond:
        raise RuntimeError("%s: a failure at or above every passing point up to %g" % (what, high))
    upper = min(beyond)
    return [max(f for f in fails if f < upper), upper]


def figures_in_log(text):
    failed = set(m.lower() for m in re.findall(r"^Error: measure\s+(\w+)", text, re.M))
    figures = {name.lower(): float(value) for name, value in re.findall(r"^(\w+)\s*=\s*([-+0-9.eE]+)", text, re.M)}
    return figures, failed


def log(message):
    print("characterize: " + message, flush=True)


def run(folder, deck_path, timeout, monitor=False):
    """Run one deck and return its printed figures, the measures that failed and its run time, and,
    under the resource monitor, its peak memory in GB."""
    command = ["ngspice", "-b", os.path.basename(deck_path)]
    if monitor:
        command = ["/usr/bin/time", "-v"] + command
    start = time.time()
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RuntimeError("%s: over %d s" % (folder, timeout))
    seconds = time.time() - start
    text = result.stdout + result.stderr
    with open(os.path.join(folder, "run.log"), "w") as out:
        out.write(text)
    errors = [line for line in text.split("\n")
              if re.search(r"\berror\b|aborted|Timestep too small", line, re.I) and not line.startswith("Error: measure")]
    if result.returncode != 0 or errors:
        raise RuntimeError("%s: ngspice failed (exit %d): %s" % (folder, result.returncode, " | ".join(errors[:3])))
    figures, failed = figures_in_log(text)
    if not monitor:
        return figures, failed, seconds
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    if not peak:
        raise RuntimeError("%s: no peak memory in the monitor's report" % folder)
    return figures, failed, seconds, int(peak.group(1)) / 1024.0 ** 2


def memory_with(words):
    memory = {}
    for address, word in words.items():
        for bit in range(32):
            memory[cell_of(address, bit)] = (word >> bit) & 1
    return memory


def node_of(pin):
    return "v(%s)" % FLOP_NODES[pin]


def pins_of(group):
    return sorted((p for p in FLOP_NODES if p.split("[")[0] == group),
                  key=lambda p: int(p.split("[")[1][:-1]) if "[" in p else 0)


def written_first(cycles, words):
    """The start cycle, a write of each word that the deck reads, then the deck's own cycles."""
    writes = [Cycle(csb=0, web=0, address=address, data=word) for address, word in words]
    return [cycles[0]] + writes + cycles[1:], len(writes)


def short_writes(deck, count):
    """The start cycle only loads the flops and the writes only set the words, so both are short."""
    deck.periods[0], deck.highs[0] = 3.0, 1.0
    for k in range(1, count + 1):
        deck.periods[k], deck.highs[k] = 10.0, 4.0


# Read sequence: t_fd at three falls, t_min after two rises, read energy, pin capacitance, leakage
def read_deck(corner, clock_slew, load, full=False, high=None):
    words = [(FIRST, PATTERN), (PARTNER, INVERSE), (SAME_COLUMN, PATTERN)]
    cycles, count = written_first([Cycle(csb=1, address=FIRST), Cycle(csb=0, address=FIRST),
                                   Cycle(csb=0, address=PARTNER), Cycle(csb=0, address=SAME_COLUMN)], words)
    deck = Deck(corner, cycles, {}, clock_slew=clock_slew, load=load, full=full)
    short_writes(deck, count)
    first, partner, same = count + 1, count + 2, count + 3
    if high is not None:
        for k in (first, partner, same):
            deck.highs[k], deck.periods[k] = high, high + deck.period - deck.high
    half = corner.vdd / 2
    lines = []
    previous = {partner: PATTERN, same: INVERSE}
    current = {first: PATTERN, partner: INVERSE, same: PATTERN}
    for k in (first, partner, same):
        fall, rise = deck.fall(k), deck.rise(k)
        for bit in range(32):
            pin = "v(dout0_%d)" % bit
            if (current[k] >> bit) & 1:
                lines.append("meas tran fd%d_%d trig v(clk0) val=%g fall=1 td=%gn targ %s val=%g rise=1 td=%gn"
                             % (k, bit, half, fall - 0.5, pin, half, fall - 0.5))
                lines.append("meas tran slew%d_%d trig %s val=%g rise=1 td=%gn targ %s val=%g rise=1 td=%gn"
                             % (k, bit, pin, 0.1 * corner.vdd, fall - 0.5, pin, 0.9 * corner.vdd, fall - 0.5))
            if k in previous and (previous[k] >> bit) & 1:
                lines.append("meas tran minf%d_%d trig v(clk0) val=%g rise=1 td=%gn targ %s val=%g fall=1 td=%gn"
                             % (k, bit, half, rise - 0.5, pin, half, rise - 0.5))
                lines.append("meas tran slewf%d_%d trig %s val=%g fall=1 td=%gn targ %s val=%g fall=1 td=%gn"
                             % (k, bit, pin, 0.9 * corner.vdd, rise - 0.5, pin, 0.1 * corner.vdd, rise - 0.5))
            if k == partner and not (previous[k] >> bit) & 1:
                lines.append("meas tran minr%d_%d trig v(clk0) val=%g rise=1 td=%gn targ %s val=%g rise=1 td=%gn"
                             % (k, bit, half, rise - 0.5, pin, half, rise - 0.5))
            # Read data just before the next rise
            lines.append("meas tran data%d_%d find %s at=%gn" % (k, bit, pin, deck.rise(k + 1) - 0.02))
    # Energy of the second read by phase, and leakage while the first cycle idles
    lines.append("let supply = -i(Vdd)")
    lines.append("meas tran charge_high integ supply from=%gn to=%gn" % (deck.rise(partner), deck.fall(partner)))
    lines.append("meas tran charge_low integ supply from=%gn to=%gn" % (deck.fall(partner), deck.rise(same)))
    lines.append("meas tran leak_current avg supply from=0.8n to=1.0n")
    # Charge into an address, a data and the clock pin over one edge each
    for pin, k in (("addr0_0", 2), ("din0_0", 1)):
        edge = deck.rise(k) - (deck.periods.get(k - 1, deck.period) - deck.highs.get(k - 1, deck.high)) / 2
        lines.append("let q_%s = abs(i(V%s))" % (pin, pin))
        lines.append("meas tran pinq_%s integ q_%s from=%gn to=%gn" % (pin, pin, edge - 0.8, edge + 0.8))
    lines.append("let q_clk0 = abs(i(Vclk0))")
    lines.append("meas tran pinq_clk0 integ q_clk0 from=%gn to=%gn" % (deck.rise(partner) - 0.5, deck.rise(partner) + 0.5))
    deck.measures = lines
    deck.expected = current
    deck.reads = (first, partner, same)
    return deck


# Back-to-back reads at each grade's waveform, at the read's worse end of the duty tolerance: the high
# phase as long and the low phase as short as the grade allows
GRADES = {"80mhz": {"high": 6.5, "low": 6.0}, "100mhz": {"high": 4.0, "low": 6.0}}
PAIR_GRID_SLEWS = [0.02, 0.06, 0.12, 0.30]
PAIR_GRID_LOADS = [0.0015, 0.004, 0.010, 0.030]
PAIR_MID_SLEW = 0.06
PAIR_MID_LOAD = 0.004
# Time after the rise that ends the last read to keep, past its slowest change
PAIR_TAIL = {"ss": 6.2, "tt": 3.6, "ff": 2.6}
# Settled leakage of the whole macro (mW), clock low, from the leakage decks of release 1.4
SETTLED_LEAKAGE = {"ss": 0.04961, "tt": 0.10906, "ff": 0.52785}
PAIR_WORDS = {FIRST: PATTERN, PARTNER: INVERSE, SAME_COLUMN: PATTERN}
START_PERIOD, START_HIGH = 3.0, 1.0
WARM_UP = 0x10
# Power-up from the contents before the first edge
SETTLE = 2.0
QUIET_BEFORE_FALL = 0.3
RESTART_CHECK = 0.12
# A fixed largest time step, and a relative tolerance ten times the default's: at the default a read
# restarted at a quiet instant came 10 ps faster than the unsplit run, at this one within 2 ps
MAX_STEP = 0.05
PAIR_OPTIONS = "reltol=1e-4"
STATE_WINDOW = 0.1


def pair_deck(corner, grade, clock_slew, load, full=False, settled=False, high=None):
    """A read of FIRST and then of its partner column, back to back at the grade's waveform, and the
    next rise with an access in the partner's column. The cells start at their contents; a deselected
    cycle clocks port 1 and a read of a word of zeros on another row precharges the bit lines first,
    as the block's reads follow one another, and leaves dout0 quiet for the state check."""
    waveform = dict(GRADES[grade])
    if high is not None:
        waveform["high"] = high
    cycles = [Cycle(csb=1, address=FIRST), Cycle(csb=0, address=WARM_UP), Cycle(csb=0, address=FIRST),
              Cycle(csb=0, address=PARTNER), Cycle(csb=0, address=SAME_COLUMN)]
    memory = memory_with(PAIR_WORDS)
    deck = Deck(corner, cycles, memory, clock_slew=clock_slew, load=load, full=full,
                high=waveform["high"], period=waveform["high"] + waveform["low"])
    deck.cells = memory
    deck.options = PAIR_OPTIONS
    deck.max_step = MAX_STEP
    deck.settle = SETTLE
    deck.start += SETTLE
    deck.periods[0], deck.highs[0] = START_PERIOD, START_HIGH
    first, partner, same = 2, 3, 4
    # A settled deck gives the read of zeros a wide low phase, so that the instant before the first
    # read's rise is quiet at every grade; the 100 MHz high phase ends before the bit lines settle
    if settled:
        deck.periods[1] = waveform["high"] + WIDE_LOW
        deck.quiet = deck.rise(first) - QUIET_BEFORE_FALL
    else:
        deck.quiet = deck.fall(first) - QUIET_BEFORE_FALL
    deck.reads = (first, partner)
    deck.expected = {first: PATTERN, partner: INVERSE}
    deck.stop = deck.rise(same) + PAIR_TAIL[corner.process]
    deck.measures = pair_measures(deck)
    deck.dumps = [(deck.quiet, "initial.ic")]
    return deck


def quiet_instant(deck, k):
    """In read k's high phase, with the bit lines precharged and dout0 settled after the reset."""
    return deck.fall(k) - QUIET_BEFORE_FALL


def prefix_figures(deck, figures, failed, folder):
    """The state before the first read's fall, judged as any deck's initial state."""
    if "state_current" not in figures:
        raise RuntimeError("prefix: no supply current before the first read's fall")
    return {"state": check_state(deck, os.path.join(folder, "initial.ic"), figures["state_current"])}


def restart_at_quiet(deck, state):
    """Start a pair deck at the first read's quiet instant from the state a prefix run left there."""
    with open(state) as text:
        found = re.search(r"Recorded at simulation time: (\S+)", text.read())
    if not found:
        raise RuntimeError("%s: no time in the state file" % state)
    origin = float(found.group(1)) * 1e9
    stop = deck.stop + deck.origin
    deck.state, deck.origin = os.path.abspath(state), origin
    deck.stop = stop - origin
    deck.dumps = [(RESTART_CHECK, "initial.ic")]
    deck.measures = pair_measures(deck)
    deck.measures.append("meas tran state_current avg supply from=%gn to=%gn" % (RESTART_CHECK - 0.07, RESTART_CHECK))
    return deck


def between_points():
    """The middle of every square of the read grid, the squares nearest the layout's point first."""
    squares = sorted(((i, j) for i in range(len(PAIR_GRID_SLEWS) - 1) for j in range(len(PAIR_GRID_LOADS) - 1)),
                     key=lambda square: (max(square), square))
    return [((PAIR_GRID_SLEWS[i] + PAIR_GRID_SLEWS[i + 1]) / 2, (PAIR_GRID_LOADS[j] + PAIR_GRID_LOADS[j + 1]) / 2)
            for i, j in squares]


def pair_measures(deck, reads=None, tails=True):
    corner = deck.corner
    vdd = corner.vdd
    half = vdd / 2
    lines = []
    previous = {}
    reads = reads or deck.reads

    def after(t):
        return max(t, 0.0)

    for k in reads:
        fall, next_rise = deck.fall(k), deck.rise(k + 1)
        word = deck.expected[k]
        for bit in range(32):
            pin = "v(dout0_%d)" % bit
            if (word >> bit) & 1:
                # Access at 50%, the 90% point, and the slew of the rise
                lines.append("meas tran fd%d_%d trig v(clk0) val=%g fall=1 td=%gn targ %s val=%g rise=1 td=%gn"
                             % (k, bit, half, after(fall - 0.5), pin, half, after(fall - 0.5)))
                lines.append("meas tran full%d_%d trig v(clk0) val=%g fall=1 td=%gn targ %s val=%g rise=1 td=%gn"
                             % (k, bit, half, after(fall - 0.5), pin, 0.9 * vdd, after(fall - 0.5)))
                lines.append("meas tran slew%d_%d trig %s val=%g rise=1 td=%gn targ %s val=%g rise=1 td=%gn"
                             % (k, bit, pin, 0.1 * vdd, after(fall - 0.5), pin, 0.9 * vdd, after(fall - 0.5)))
                # The earliest change after the next rise, which every read's reset makes a fall
                if tails or k != reads[-1]:
                    lines.append("meas tran minf%d_%d trig v(clk0) val=%g rise=1 td=%gn targ %s val=%g fall=1 td=%gn"
                                 % (k + 1, bit, half, after(next_rise - 0.5), pin, half, after(next_rise - 0.5)))
                    # Start after the read's own rise, which can end after the next rise
                    start = after(next_rise + EARLIEST_CHANGE[corner.process] / 2)
                    lines.append("meas tran slewf%d_%d trig %s val=%g fall=1 td=%gn targ %s val=%g fall=1 td=%gn"
                                 % (k + 1, bit, pin, 0.9 * vdd, start, pin, 0.1 * vdd, start))
            else:
                # A zero stays low while the data is valid
                lines.append("meas tran zero%d_%d max %s from=%gn to=%gn" % (k, bit, pin, next_rise - 0.3, next_rise + 1.0))
        previous[k + 1] = word
    # Read energy: the second read's high and low phase, and one period between quiet instants
    first, partner = reads[0], reads[1] if len(reads) > 1 else None
    lines.append("let supply = -i(Vdd)")
    if partner is not None and deck.rise(partner + 1) <= deck.stop:
        lines.append("meas tran charge_high integ supply from=%gn to=%gn" % (deck.rise(partner), deck.fall(partner)))
        lines.append("meas tran charge_low integ supply from=%gn to=%gn" % (deck.fall(partner), deck.rise(partner + 1)))
    if partner is not None and deck.fall(partner) - 0.3 <= deck.stop:
        lines.append("meas tran charge_period integ supply from=%gn to=%gn"
                     % (max(deck.fall(first) - 0.3, 0), deck.fall(partner) - 0.3))
    # Supply before the first edge
    # Supply at the quiet instant before the first read, where the state is judged
    if deck.origin == 0 and hasattr(deck, "quiet"):
        lines.append("meas tran state_current avg supply from=%gn to=%gn" % (deck.quiet - STATE_WINDOW, deck.quiet))
    return lines


def read_state(path):
    """Node voltages of a state file written by wrnodev, and the time it was taken."""
    voltages, at = {}, None
    for line in open(path):
        found = re.match(r"\.ic v\(([^)]+)\)\s*=\s*(\S+)", line)
        if found:
            voltages[found.group(1).lower()] = float(found.group(2))
        elif "Recorded at simulation time" in line:
            at = float(line.split(":")[1]) * 1e9
        elif line.strip() and not line.startswith("*"):
            raise RuntimeError("%s: unread line %r" % (path, line.strip()))
    return voltages, at


def check_state(deck, state_path, current=None, judge_supply=True):
    """Every storage node of a whole cell within 10% of the rail its contents give, and the supply
    within twice the corner's settled leakage. A run restarted after a read judges the nodes only,
    since its supply still carries the read's tail."""
    vdd = deck.corner.vdd
    voltages, at = read_state(state_path)
    wanted = deck.cell_nodes()
    missing = [node for node, _ in wanted if node.lower() not in voltages]
    if missing:
        raise RuntimeError("state check: %d storage nodes missing from %s, e.g. %s" % (len(missing), state_path, missing[0]))
    wrong = [(node, voltages[node.lower()]) for node, value in wanted
             if abs(voltages[node.lower()] - value * vdd) > 0.1 * vdd]
    result = {"storage_nodes": len(wanted), "storage_off_rail": len(wrong), "at_ns": at,
              "worst_storage_offset_v": max(abs(voltages[n.lower()] - v * vdd) for n, v in wanted)}
    if current is None:
        raise RuntimeError("state check: no supply current before the first edge")
    limit = 2 * SETTLED_LEAKAGE[deck.corner.process] / vdd * 1e-3
    result["supply_ua"] = current * 1e6
    result["supply_limit_ua"] = limit * 1e6
    if judge_supply and current > limit:
        raise RuntimeError("state check: supply %.1f uA over twice the settled leakage, %.1f uA"
                           % (current * 1e6, limit * 1e6))
    if wrong:
        raise RuntimeError("state check: %d storage nodes off their rail, e.g. %s at %.3f V" % (len(wrong), wrong[0][0], wrong[0][1]))
    return result


def pair_figures(deck, figures, failed, folder):
    corner = deck.corner
    vdd = corner.vdd

    def value(name):
        if name not in figures:
            raise RuntimeError("pair deck: %s not measured (failed: %s)" % (name, sorted(failed)[:5]))
        return figures[name] * 1e9

    result = {"reads": {}}
    for k in deck.reads:
        word = deck.expected[k]
        ones = [b for b in range(32) if (word >> b) & 1]
        zeros = [b for b in range(32) if not (word >> b) & 1]
        risen = [b for b in zeros if value("zero%d_%d" % (k, b)) > 0.1 * vdd * 1e9]
        if risen:
            raise RuntimeError("pair deck: read %d wrong, bits %s rose" % (k, risen[:4]))
        # Valid data: every one at 90% before the next rise's reset takes it below half
        window = min(deck.rise(k + 1) + value("minf%d_%d" % (k + 1, b)) - deck.fall(k) - value("full%d_%d" % (k, b))
                     for b in ones)
        if window <= 0:
            raise RuntimeError("pair deck: read %d never valid at dout0 (window %.3f ns)" % (k, window))
        result["reads"][str(k)] = {
            "t_fd": max(value("fd%d_%d" % (k, b)) for b in ones),
            "t_fd_min": min(value("fd%d_%d" % (k, b)) for b in ones),
            "rise_slew": max(value("slew%d_%d" % (k, b)) for b in ones),
            "t_min": min(value("minf%d_%d" % (k + 1, b)) for b in ones),
            # A bit that dips under 10% before its 90% crossing gives a negative figure, left out
            "fall_slew": max([figures[n] * 1e9 for n in ("slewf%d_%d" % (k + 1, b) for b in ones)
                              if n in figures and figures[n] > 0], default=None),
            "valid_window": window}
    first, partner = deck.reads
    result["t_fd"] = max(r["t_fd"] for r in result["reads"].values())
    result["t_min_partner_fall"] = result["reads"][str(first)]["t_min"]
    result["t_min_same_fall"] = result["reads"][str(partner)]["t_min"]
    result["rise_slew"] = max(r["rise_slew"] for r in result["reads"].values())
    # The last change's fall may end after the deck at the heaviest loads
    slews = [r["fall_slew"] for r in result["reads"].values() if r["fall_slew"] is not None]
    result["fall_slew"] = max(slews) if slews else None
    for name in ("charge_high", "charge_low", "charge_period"):
        if name in figures:
            result[name.replace("charge", "read_energy") + "_pj"] = figures[name] * vdd * 1e12
    if "state_current" not in figures:
        raise RuntimeError("pair deck: no supply current before the first edge")
    result["state"] = check_state(deck, os.path.join(folder, "initial.ic"), figures["state_current"])
    return result


# Leakage: the reduced netlist idle for 60 ns with the clock low, and one bit cell's latch at its
# operating point, which the lumped rows leave out. The transient operating point is not settled enough
# to read leakage at its end: the whole netlist drew 5 to 12 mW there, rising toward the fast corner.
IDLE = 60.0


def leakage_deck(corner):
    deck = Deck(corner, [Cycle(csb=1, address=FIRST), Cycle(csb=1, address=FIRST)], {},
                clock_slew=MID_SLEW, load=MID_LOAD)
    deck.periods[0], deck.highs[0] = 3.0, 1.0
    deck.periods[1], deck.highs[1] = IDLE, 1.0
    deck.measures = ["let supply = -i(Vdd)",
                     "meas tran leak_current avg supply from=%gn to=%gn" % (deck.rise(2) - 10.0, deck.rise(2) - 0.5)]
    return deck


def cell_leakage(corner, folder):
    """Supply current of one bit cell holding a 1 and one holding a 0, word lines low, bit lines high."""
    os.makedirs(folder, exist_ok=True)
    netlist = Netlist(macro_netlist())
    write_latch_models(os.path.join(folder, "latch_models.spice"))
    cell = shared_devices(netlist.text[CELL])
    lines = ["* bit cell leakage", ".lib %s %s" % (model_lib(), corner.process), ".include latch_models.spice", cell,
             ".temp %g" % corner.temp, "Vdd vdd 0 %g" % corner.vdd, "Vbl bl 0 %g" % corner.vdd,
             "Xone bl bl bl bl 0 0 vdd 0 %s" % CELL, "Xzero bl bl bl bl 0 0 vdd 0 %s" % CELL,
             ".ic v(xone.q)=%g v(xone.q_bar)=0 v(xzero.q)=0 v(xzero.q_bar)=%g" % (corner.vdd, corner.vdd),
             ".tran 1n 200n uic", ".control", "run",
             "meas tran supply avg i(Vdd) from=150n to=200n", "meas tran bit_lines avg i(Vbl) from=150n to=200n",
             ".endc", ".end"]
    with open(os.path.join(folder, "deck.sp"), "w") as out:
        out.write("\n".join(lines) + "\n")
    figures, failed, seconds = run(folder, os.path.join(folder, "deck.sp"), 600)
    # Two cells, drawn from both sources
    return -(figures["supply"] + figures["bit_lines"]) * corner.vdd / 2 * 1e3


def read_figures(corner, deck, figures, failed):
    def pick(prefix):
        return [v * 1e9 for k, v in figures.items() if re.match(prefix + r"\d", k)]
    wrong = [(k, bit) for k in deck.reads for bit in range(32)
             if abs(figures.get("data%d_%d" % (k, bit), -1) - corner.vdd * ((deck.expected[k] >> bit) & 1)) > 0.1 * corner.vdd]
    if wrong:
        raise RuntimeError("read deck: wrong data at %s" % wrong[:4])
    first, partner, same = deck.reads
    t_fd = pick("fd")
    if len(t_fd) != 48 or not pick("minf") or not pick("slew"):
        raise RuntimeError("read deck: figures missing (%d t_fd; failed: %s)" % (len(t_fd), sorted(failed)[:5]))
    vdd = corner.vdd
    # A rise of dout0 before the fall is the column switch's glitch; a later one is the next read
    high_phase = deck.fall(partner) - deck.rise(partner)
    glitches = [t for t in pick("minr%d_" % partner) if t < high_phase]
    # Each edge charges the pin from the source, so half the charge over a full swing is C V
    return {
        "t_fd": max(t_fd), "t_fd_min": min(t_fd),
        "t_min_partner_fall": min(pick("minf%d_" % partner)),
        "t_min_partner_rise": min(glitches) if glitches else None,
        "t_min_same_fall": min(pick("minf%d_" % same)),
        "rise_slew": max(pick("slew")), "fall_slew": max(pick("slewf")),
        "read_energy_high_pj": figures["charge_high"] * vdd * 1e12,
        "read_energy_low_pj": figures["charge_low"] * vdd * 1e12,
        "leakage_mw": figures["leak_current"] * vdd * 1e3,
        "pin_cap_pf": {pin: figures["pinq_" + pin] / 2 / vdd * 1e12 for pin in ("addr0_0", "din0_0", "clk0")},
    }


# Write and deselected cycles: energy, and the capacitance of the other inputs
def energy_deck(corner):
    masked = (PATTERN & 0xFF00FF00) | (INVERSE & 0x00FF00FF)
    cycles, count = written_first([
        Cycle(csb=1, address=FIRST, data=PATTERN), Cycle(csb=0, web=0, address=FIRST, data=INVERSE),
        Cycle(csb=0, web=0, address=PARTNER, data=PATTERN, mask=0xA), Cycle(csb=1, address=PARTNER, mask=0x5),
        Cycle(csb=1, web=0, address=FIRST, mask=0x5), Cycle(csb=0, web=1, address=FIRST),
        Cycle(csb=0, web=1, address=PARTNER)], [(PARTNER, INVERSE)])
    deck = Deck(corner, cycles, {}, clock_slew=MID_SLEW, load=MID_LOAD)
    short_writes(deck, count)
    write, masked_write, deselected = count + 1, count + 2, count + 3
    lines = ["let supply = -i(Vdd)"]
    for name, k in (("write", write), ("deselected", deselected)):
        lines.append("meas tran %s_high integ supply from=%gn to=%gn" % (name, deck.rise(k), deck.fall(k)))
        lines.append("meas tran %s_low integ supply from=%gn to=%gn" % (name, deck.fall(k), deck.rise(k + 1)))
    for pin, k in (("csb0", deselected), ("web0", deselected + 1), ("wmask0_0", masked_write)):
        edge = deck.rise(k) - (deck.period - deck.high) / 2
        lines.append("let q_%s = abs(i(V%s))" % (pin, pin))
        lines.append("meas tran pinq_%s integ q_%s from=%gn to=%gn" % (pin, pin, edge - 0.8, edge + 0.8))
    # Read both words back to see the writes land
    reads = {deselected + 2: INVERSE, deselected + 3: masked}
    for k in reads:
        for bit in range(32):
            lines.append("meas tran data%d_%d find v(dout0_%d) at=%gn" % (k, bit, bit, deck.rise(k + 1) - 0.02))
    deck.measures = lines
    deck.expected = reads
    return deck


def energy_figures(corner, deck, figures):
    wrong = [(k, bit) for k in deck.expected for bit in range(32)
             if abs(figures.get("data%d_%d" % (k, bit), -1) - corner.vdd * ((deck.expected[k] >> bit) & 1)) > 0.1 * corner.vdd]
    if wrong:
        raise RuntimeError("energy deck: write not read back at %s" % wrong[:4])
    vdd = corner.vdd
    return {
        "write": {"rise": figures["write_high"] * vdd * 1e12, "fall": figures["write_low"] * vdd * 1e12},
        "deselected": {"rise": figures["deselected_high"] * vdd * 1e12, "fall": figures["deselected_low"] * vdd * 1e12},
        "pin_cap_pf": {pin: figures["pinq_" + pin] / 2 / vdd * 1e12 for pin in ("csb0", "web0", "wmask0_0")},
    }


# Minimum clock phases: each test repeats a read pair (and for the low phase a write and its read-back)
# at one width; a width passes when the data is right and, for the high phase, t_fd is within 10% of a
# read after a wide phase
PULSE_TESTS = 4
# Decks in each search: the low phase at ss, whose first deck leaves a 0.9 ns bracket near the 80 MHz
# low phase, gets a second deck at 0.18 ns steps
PULSE_DECKS = {("low", "ss"): 2}
PULSE_RANGE = {("high", "ss"): (0.4, 2.4), ("high", "tt"): (0.3, 1.8), ("high", "ff"): (0.2, 1.2),
               ("low", "ss"): (2.5, 7.0), ("low", "tt"): (1.5, 4.5), ("low", "ff"): (1.0, 3.0)}
WIDE_HIGH = 4.5
# The 100 MHz grade's high phase at its worse duty (38/62 less 2% of the period), less 0.1 ns
SHORT_HIGH = 3.5
WIDE_LOW = 10.0
# Below the least t_min of release 1.4 at each corner by 0.1 ns
EARLIEST_CHANGE = {"ss": 3.35, "tt": 1.70, "ff": 1.18}


class PulseSearch:
    def __init__(self, phase, corner):
        self.phase, self.corner = phase, corner
        self.bounds = list(PULSE_RANGE[(phase, corner.process)])
        self.points = []

    def deck(self):
        low, high = self.bounds
        widths = [low + (high - low) * (i + 1) / (PULSE_TESTS + 1) for i in range(PULSE_TESTS)]
        written = 0x0F0F3C3C
        cycles, count = written_first([Cycle(csb=1, address=FIRST), Cycle(csb=0, address=FIRST),
                                       Cycle(csb=0, address=PARTNER)],
                                      [(FIRST, PATTERN), (PARTNER, INVERSE), (SAME_COLUMN, written ^ 0xFFFFFFFF)])
        deck = Deck(self.corner, cycles, {}, clock_slew=MID_SLEW, load=MID_LOAD)
        short_writes(deck, count)
        deck.wide_reads = (count + 1, count + 2)
        for k in deck.wide_reads:
            deck.periods[k], deck.highs[k] = WIDE_HIGH + WIDE_LOW, WIDE_HIGH
        tests = []
        for width in widths:
            start = len(cycles)
            if self.phase == "high":
                group = [Cycle(csb=0, address=FIRST), Cycle(csb=0, address=PARTNER)]
                for j in range(2):
                    deck.highs[start + j], deck.periods[start + j] = width, width + WIDE_LOW
            else:
                word = written if len(tests) % 2 == 0 else written ^ 0xFFFFFFFF
                reread = FIRST if len(tests) % 2 == 0 else PARTNER
                group = [Cycle(csb=0, address=reread), Cycle(csb=0, web=0, address=SAME_COLUMN, data=word),
                         Cycle(csb=0, address=SAME_COLUMN)]
                for j in range(2):
                    deck.highs[start + j], deck.periods[start + j] = WIDE_HIGH, WIDE_HIGH + width
                deck.highs[start + 2], deck.periods[start + 2] = WIDE_HIGH, WIDE_HIGH + WIDE_LOW
            cycles += group
            tests.append((width, start, group))
        cycles.append(Cycle(csb=1, address=SAME_COLUMN))
        deck.cycles = cycles
        half = self.corner.vdd / 2
        lines = []
        reads = [(k, cycles[k].address) for k in range(count + 1, len(cycles)) if cycles[k].csb == 0 and cycles[k].web == 1]
        words = {FIRST: PATTERN, PARTNER: INVERSE}
        # A read after a short low phase passes when its data stands at dout0 just before the earliest
        # change after the next rise, which the sense amplifiers' resolving in time gives; a wide-phase
        # read is judged at the end of its low phase
        for k, address in reads:
            narrow = self.phase == "low" and k not in deck.wide_reads and deck.periods.get(k, 0) - deck.highs.get(k, 0) < WIDE_LOW
            at = deck.rise(k + 1) + EARLIEST_CHANGE[self.corner.process] if narrow else deck.rise(k + 1) - 0.02
            for bit in range(32):
                lines.append("meas tran data%d_%d find v(dout0_%d) at=%gn" % (k, bit, bit, at))
            for bit in (0, 1, 2, 3):
                lines.append("meas tran fd%d_%d trig v(clk0) val=%g fall=1 td=%gn targ v(dout0_%d) val=%g cross=1 td=%gn"
                             % (k, bit, half, deck.fall(k) - 0.2, bit, half, deck.fall(k) - 0.2))
        deck.measures = lines
        deck.tests = tests
        expected = {}
        for k, address in reads:
            if address in words:
                expected[k] = words[address]
            else:
                expected[k] = cycles[k - 1].data
        deck.expected = expected
        self.last = deck
        return deck

    def judge(self, figures):
        deck = self.last
        vdd = self.corner.vdd

        def right(k):
            return all(abs(figures.get("data%d_%d" % (k, bit), -1) - vdd * ((deck.expected[k] >> bit) & 1)) < 0.1 * vdd
                       for bit in range(32))

        def access(k):
            values = [figures.get("fd%d_%d" % (k, bit)) for bit in (0, 1, 2, 3)]
            return max(values) if None not in values else None

        if not all(right(k) for k in deck.wide_reads):
            raise RuntimeError("pulse deck: the wide-phase reads are wrong")
        reference = max(access(k) for k in deck.wide_reads)
        passes, fails = [], []
        for width, start, group in deck.tests:
            reads = [start + j for j, c in enumerate(group) if c.web == 1]
            good = all(right(k) for k in reads)
            if self.phase == "high":
                good = good and all(access(k) is not None and access(k) <= PUSHOUT * reference for k in reads)
            (passes if good else fails).append(width)
            self.points.append((width, good))
        self.bounds = narrowed(self.bounds, passes, fails, "pulse %s" % self.phase)


# Port 1 with its flops left selected on one row: a port-0 write and read-back of that row against a
# control row, each word written from its inverse
STUCK_ROW = 0x54 >> 1
CONTROL_ROW = 0x2A >> 1
PORT1_IDLE = 100.0


def port1_deck(corner):
    stuck, control = STUCK_ROW << 1, CONTROL_ROW << 1
    cycles, count = written_first([
        Cycle(csb=1, address=stuck), Cycle(csb=1, address=stuck), Cycle(csb=0, web=0, address=stuck, data=PATTERN),
        Cycle(csb=0, address=stuck), Cycle(csb=0, web=0, address=control, data=PATTERN),
        Cycle(csb=0, address=control)], [(stuck, INVERSE), (control, INVERSE)])
    deck = Deck(corner, cycles, {}, clock_slew=MID_SLEW, load=MID_LOAD)
    short_writes(deck, count)
    # The clk1 pulse that sets the stuck state also precharges port 1's bit lines, which the tie-off
    # never does: an idle cycle lets the stuck row's cells pull them to where they would stand
    idle = count + 1
    deck.periods[idle], deck.highs[idle] = PORT1_IDLE, 2.0
    deck.port1_row = STUCK_ROW
    half = corner.vdd / 2
    lines = []
    for k, row, address in ((idle + 2, "stuck", stuck), (idle + 4, "control", control)):
        for bit in range(32):
            lines.append("meas tran data_%s_%d find v(dout0_%d) at=%gn" % (row, bit, bit, deck.rise(k + 1) - 0.02))
            if (PATTERN >> bit) & 1:
                lines.append("meas tran fd_%s_%d trig v(clk0) val=%g fall=1 td=%gn targ v(dout0_%d) val=%g rise=1 td=%gn"
                             % (row, bit, half, deck.fall(k) - 0.5, bit, half, deck.fall(k) - 0.5))
        # Time for the written cell to flip, from the fall that starts the write
        cell = "xmem.xbank0.xbitcell_array.xbitcell_array.xbit_r%d_c%d.q" % (address >> 1, 0)
        lines.append("meas tran flip_%s trig v(clk0) val=%g fall=1 td=%gn targ v(%s) val=%g cross=1 td=%gn"
                     % (row, half, deck.fall(k - 1) - 0.5, cell, half, deck.fall(k - 1) - 0.5))
    # Port 1's bit lines of bit 0's column as the deciding write starts
    for line in ("bl_1_0", "br_1_0"):
        lines.append("meas tran %s_at_write find v(xmem.xbank0.%s) at=%gn" % (line, line, deck.fall(idle + 1)))
    wordline = "xmem.xbank0.wl_1_%d" % STUCK_ROW
    lines.append("meas tran port1_wordline min v(%s) from=%gn to=%gn" % (wordline, deck.rise(1), deck.rise(len(cycles))))
    deck.measures = lines
    return deck


def port1_figures(corner, figures):
    # The stuck row's port-1 word line stays on from the first clk1 pulse to the end
    result = {"port1_wordline_min_v": figures.get("port1_wordline"),
              "port1_bit_lines_at_write_v": [figures.get("bl_1_0_at_write"), figures.get("br_1_0_at_write")]}
    for row in ("stuck", "control"):
        wrong = [bit for bit in range(32)
                 if abs(figures.get("data_%s_%d" % (row, bit), -1) - corner.vdd * ((PATTERN >> bit) & 1)) > 0.1 * corner.vdd]
        t_fd = [v * 1e9 for k, v in figures.items() if k.startswith("fd_%s_" % row)]
        result[row] = {"wrong_bits": wrong, "t_fd": max(t_fd) if t_fd else None,
                       "flip_ns": figures["flip_" + row] * 1e9 if "flip_" + row in figures else None}
    return result


# Setup and hold sweeps: every test cycle sets each input to a new value at its own offset from the
# rise, and a restore cycle with wide margins follows, so that a miss cannot carry over
class Sweep:
    def __init__(self, kind, corner, slew, input_stage=True, tests=TESTS_PER_DIRECTION):
        self.kind, self.corner, self.slew = kind, corner, slew
        self.input_stage = input_stage
        self.tests = tests
        self.judged = PIN_GROUPS
        self.bounds = {(group, direction): list(SEARCH_RANGE) for group in PIN_GROUPS for direction in (0, 1)}
        self.points = []

    def offsets(self, group, direction, count):
        low, high = self.bounds[(group, direction)]
        return [low + (high - low) * (i + 1) / (count + 1) for i in range(count)]

    def deck(self):
        """Cycles: start, two reference edges, then tests of each direction with restores."""
        first = {"csb0": 1, "web0": 0}
        start = Cycle(csb=1, web=0, address=0x55, data=0x55555555, mask=0x5)
        flipped = Cycle(csb=0, web=1, address=0xAA, data=0xAAAAAAAA, mask=0xA)
        cycles = [start, flipped, start]
        tests = []
        for direction_set in (0, 1):
            base = start if direction_set == 0 else flipped
            other = flipped if direction_set == 0 else start
            if direction_set == 1:
                cycles.append(flipped)
            for _ in range(self.tests):
                tests.append((len(cycles), base, other))
                cycles += [other, base]
        deck = Deck(self.corner, cycles, {}, period=CONSTRAINT_PERIOD, high=CONSTRAINT_PERIOD / 2,
                    clock_slew=CONSTRAINT_RELATED_SLEW, input_slew=self.slew, load=MID_LOAD)
        deck.periods[0], deck.highs[0] = 2.0, 1.0
        deck.input_stage = self.input_stage
        deck.full = getattr(self, "full", False)
        deck.tests = tests
        # Offsets: each bit of a bus and each test cycle gets its own point
        plan = {}
        for pin in FLOP_NODES:
            group = pin.split("[")[0]
            plan[pin] = {}
        for group in PIN_GROUPS:
            pins = pins_of(group)
            for direction in (0, 1):
                slots = [(k, pin) for k, base, other in tests for pin in pins
                         if other.level(pin) == direction and base.level(pin) != direction]
                for (k, pin), offset in zip(slots, self.offsets(group, direction, len(slots))):
                    plan[pin][k] = offset
        for pin, by_cycle in plan.items():
            edges = deck.edges.setdefault(pin, {})
            for k, offset in by_cycle.items():
                # A hold test sets the value about half a period ahead and takes it back after the rise
                if self.kind == "setup":
                    edges[k] = -offset
                else:
                    edges[k] = -CONSTRAINT_PERIOD / 2 - 0.1
                    edges[k + 1] = offset - CONSTRAINT_PERIOD
        deck.plan = plan
        # Clock-to-q of every flop at the reference edges and in each test
        half = self.corner.vdd / 2
        lines = []
        for pin, node in FLOP_NODES.items():
            name = re.sub(r"\W", "_", pin)
            for k in [1, 2] + sorted(plan[pin]):
                lines.append("meas tran q%d_%s trig v(clk0) val=%g rise=1 td=%gn targ v(%s) val=%g cross=1 td=%gn"
                             % (k, name, half, deck.rise(k) - 0.3, node, half, deck.rise(k) - 0.3))
                lines.append("meas tran end%d_%s find v(%s) at=%gn" % (k, name, node, deck.rise(k) + CONSTRAINT_PERIOD - 0.1))
        deck.measures = lines
        self.last = deck
        return deck

    def judge(self, figures):
        deck = self.last
        vdd = self.corner.vdd
        for group in self.judged:
            for direction in (0, 1):
                passes, fails = [], []
                for pin in pins_of(group):
                    name = re.sub(r"\W", "_", pin)
                    reference = [figures.get("q%d_%s" % (k, name)) for k in (1, 2)
                                 if deck.cycles[k].level(pin) == direction]
                    if not reference or reference[0] is None:
                        raise RuntimeError("%s sweep: no reference clock-to-q for %s" % (self.kind, pin))
                    for k, offset in deck.plan[pin].items():
                        if deck.cycles[k].level(pin) != direction:
                            continue
                        delay = figures.get("q%d_%s" % (k, name))
                        end = figures.get("end%d_%s" % (k, name))
                        # The slave's inner node holds the inverse of the flop's value
                        held = end is not None and abs(end - vdd * (1 - direction)) < 0.1 * vdd
                        good = delay is not None and delay <= PUSHOUT * reference[0] and held
                        (passes if good else fails).append(offset)
                        self.points.append((pin, direction, offset, good))
                self.bounds[(group, direction)] = narrowed(self.bounds[(group, direction)], passes, fails,
                                                           "%s sweep: %s %s" % (self.kind, group, direction))

    def results(self):
        """The least offset that passes for every bit, per pin group and data direction, in ns."""
        return {group: {"rise": self.bounds[(group, 1)][1], "fall": self.bounds[(group, 0)][1]} for group in PIN_GROUPS}


# Measurements file for the Liberty views
def pulse_bound(results, phase, process):
    """A phase's least width that passed; a corner not yet searched takes the slow corner's, which bounds
    it, since every stage of the macro is slower there."""
    for name in ("pulse_%s_%s" % (phase, process), "pulse_%s_ss" % phase):
        if name in results:
            return results[name]["bounds"][1]
    raise SystemExit("characterize: no %s pulse width at ss" % phase)


def common_points(results):
    """Points read at both grades, at any corner."""
    found = []
    for process in ("ss", "tt", "ff"):
        for slew in PAIR_GRID_SLEWS:
            for load in PAIR_GRID_LOADS:
                pair = {grade: results.get("pair_%s_%s_s%g_c%g" % (grade, process, slew, load)) for grade in GRADES}
                if all(pair.values()):
                    found.append(pair)
    return found


def read_grid(results, process, worst_shift=None):
    """Each table entry at the worse of the two grades' waveforms, and, for every square of the grid,
    how far a read between its points is slower (t_fd) or earlier (t_min) than the table reads there."""
    def point(kind, grade, slew, load):
        name = "%s_%s_%s_s%g_c%g" % (kind, grade, process, slew, load)
        if name not in results:
            raise SystemExit("characterize: no result %s" % name)
        return results[name]

    def t_min(r):
        return min(r["t_min_partner_fall"], r["t_min_same_fall"])

    # A grade not simulated at a point takes the other grade's figure moved by the most that it was
    # worse at this corner's points that have both
    def pair_of(slew, load):
        return {grade: results.get("pair_%s_%s_s%g_c%g" % (grade, process, slew, load)) for grade in GRADES}

    both = [pair_of(s, c) for s in PAIR_GRID_SLEWS for c in PAIR_GRID_LOADS]
    both = [p for p in both if all(p.values())]
    # The corner's own common points, and every corner's, take the worst of both
    if worst_shift is not None:
        both = both + worst_shift
    shift = {}
    for grade in GRADES:
        other = [g for g in GRADES if g != grade][0]
        if not both:
            shift[grade] = None
            continue
        shift[grade] = {"t_fd": max(p[grade]["t_fd"] - p[other]["t_fd"] for p in both),
                        "t_min": min(t_min(p[grade]) - t_min(p[other]) for p in both),
                        "rise_slew": max(p[grade]["rise_slew"] - p[other]["rise_slew"] for p in both),
                        "fall_slew": max([p[grade]["fall_slew"] - p[other]["fall_slew"] for p in both
                                          if p[grade]["fall_slew"] is not None and p[other]["fall_slew"] is not None],
                                         default=0.0)}
    stood_in = []

    def reads_at(slew, load):
        found = pair_of(slew, load)
        reads = [r for r in found.values() if r]
        for grade, r in found.items():
            if r:
                continue
            if shift[grade] is None or not reads:
                raise SystemExit("characterize: no %s read at %s, %g ns, %g pF" % (grade, process, slew, load))
            other = reads[0]
            stood_in.append("%s at %g ns, %g pF" % (grade, slew, load))
            reads.append({"t_fd": other["t_fd"] + max(shift[grade]["t_fd"], 0.0),
                          "t_min_partner_fall": t_min(other) + min(shift[grade]["t_min"], 0.0),
                          "t_min_same_fall": t_min(other) + min(shift[grade]["t_min"], 0.0),
                          "rise_slew": other["rise_slew"] + max(shift[grade]["rise_slew"], 0.0),
                          "fall_slew": None if other["fall_slew"] is None else other["fall_slew"] + max(shift[grade]["fall_slew"], 0.0)})
        return reads

    tables = {"t_fd": [], "t_min": [], "rise_slew": [], "fall_slew": []}
    for slew in PAIR_GRID_SLEWS:
        rows = {key: [] for key in tables}
        for load in PAIR_GRID_LOADS:
            reads = reads_at(slew, load)
            rows["t_fd"].append(max(r["t_fd"] for r in reads))
            rows["t_min"].append(min(t_min(r) for r in reads))
            rows["rise_slew"].append(max(r["rise_slew"] for r in reads))
            rows["fall_slew"].append(max([r["fall_slew"] for r in reads if r["fall_slew"] is not None], default=None))
        for key in tables:
            tables[key].append(rows[key])
    # A point whose every fall slew dipped under 10% first takes the largest of its load's column
    # (or, with none in the column, of the next heavier load's)
    for j in range(len(PAIR_GRID_LOADS)):
        columns = [[row[i] for row in tables["fall_slew"] if row[i] is not None] for i in range(j, len(PAIR_GRID_LOADS))]
        column = next((c for c in columns if c), None)
        for row in tables["fall_slew"]:
            if row[j] is None:
                if not column:
                    raise SystemExit("characterize: no fall slew at %s, %g pF" % (process, PAIR_GRID_LOADS[j]))
                row[j] = max(column)
                stood_in.append("the fall slew at %g pF" % PAIR_GRID_LOADS[j])
    excess = {"t_fd": {}, "t_min": {}}
    for i in range(len(PAIR_GRID_SLEWS) - 1):
        for j in range(len(PAIR_GRID_LOADS) - 1):
            slew = (PAIR_GRID_SLEWS[i] + PAIR_GRID_SLEWS[i + 1]) / 2
            load = (PAIR_GRID_LOADS[j] + PAIR_GRID_LOADS[j + 1]) / 2
            names = ["between_%s_%s_s%g_c%g" % (grade, process, slew, load) for grade in GRADES]
            if not any(name in results for name in names):
                continue
            reads = [results[name] for name in names if name in results]
            corners = [(i, j), (i + 1, j), (i, j + 1), (i + 1, j + 1)]
            middle = {key: sum(tables[key][a][b] for a, b in corners) / 4 for key in ("t_fd", "t_min")}
            excess["t_fd"][(i, j)] = max(0.0, max(r["t_fd"] for r in reads) - middle["t_fd"])
            excess["t_min"][(i, j)] = max(0.0, middle["t_min"] - min(t_min(r) for r in reads))
    # A square not simulated between its points takes the largest excess of those that were
    measured = sorted(excess["t_fd"])
    if not measured:
        raise SystemExit("characterize: no read between grid points at %s" % process)
    squares = [(i, j) for i in range(len(PAIR_GRID_SLEWS) - 1) for j in range(len(PAIR_GRID_LOADS) - 1)]
    for key in excess:
        largest = max(excess[key].values())
        for square in squares:
            excess[key].setdefault(square, largest)
    return tables, excess, measured, stood_in


def bounded(tables, excess, t_fd_added, t_min_scale, t_fd_scale):
    """Raise every t_fd entry by the largest excess of the squares it borders, lower t_min alike,
    apply the whole netlist's ratios and the wire's delay, and round outward to 1 ps."""
    rows, columns = len(tables["t_fd"]), len(tables["t_fd"][0])

    def bordering(key, a, b):
        return max([excess[key].get((i, j), 0.0) for i in (a - 1, a) for j in (b - 1, b)
                    if 0 <= i < rows - 1 and 0 <= j < columns - 1])

    t_fd = [[math.ceil(((tables["t_fd"][a][b] + bordering("t_fd", a, b)) * t_fd_scale + t_fd_added) * 1000 - 1e-9) / 1000
             for b in range(columns)] for a in range(rows)]
    t_min = [[math.floor((tables["t_min"][a][b] - bordering("t_min", a, b)) * t_min_scale * 1000 + 1e-9) / 1000
              for b in range(columns)] for a in range(rows)]
    return t_fd, t_min


# The sweeps' resolution, 2 ps on the buses, widened to 5 ps for every pin: the view check's fresh
# sweep, with other bits on other cycles, found din0's setup at ss 4.7 ps above the last deck's bound
SEARCH_RESOLUTION = {"addr0": 0.005, "din0": 0.005, "wmask0": 0.005, "csb0": 0.005, "web0": 0.005}


def outward(bracket, group):
    """A bisection's passing end moved out by its resolution."""
    failing, passing = bracket
    return round(passing + max(passing - failing, SEARCH_RESOLUTION[group]), 4)


def collect(results, measured_path, corrections):
    """Assemble each corner's tables from the runs' results, as bounds."""
    corners = {}
    notes = []
    for corner_name in CORNER_NAMES:
        corner = corner_by_name(corner_name)
        process = corner.process
        tables, excess, measured_squares, stood_in = read_grid(results, process, common_points(results))
        correction = corrections.get(process, {})
        t_fd_scale = max(1.0, correction.get("t_fd_ratio", 1.0))
        t_min_scale = min(1.0, correction.get("t_min_ratio", 1.0))
        energy_scale = max(1.0, correction.get("energy_ratio", 1.0))
        wire = correction.get("far_bit_ns", 0.0)
        added = wire if wire > 0.002 else 0.0
        t_fd, t_min = bounded(tables, excess, added, t_min_scale, t_fd_scale)
        notes.append("%s: t_fd x %.4f + %.4f ns, t_min x %.4f, energy x %.4f (%s); %d of 9 squares simulated between "
                     "their points, the others take the largest excess; %d grid points of one grade stood in for by the "
                     "other's, moved by the most it was worse"
                     % (process, t_fd_scale, added, t_min_scale, energy_scale, correction.get("basis", "no correction"),
                        len(measured_squares), len(stood_in)))
        slews = [[round(v, 4) for v in row] for row in tables["rise_slew"]]
        falls = [[round(v, 4) for v in row] for row in tables["fall_slew"]]

        constraints = {}
        for kind in ("setup", "hold"):
            constraints[kind] = {}
            for group in PIN_GROUPS:
                constraints[kind][group] = {
                    edge: [[outward(results["%s_%s_t%g" % (kind, process, slew)]["bounds"]["%s_%d" % (group, direction)], group)
                            for slew in CONSTRAINT_SLEWS]] for edge, direction in (("rise", 1), ("fall", 0))}

        # Read energy per grade at the layout's point; the views take the higher
        reads = {grade: results["pair_%s_%s_s%g_c%g" % (grade, process, PAIR_MID_SLEW, PAIR_MID_LOAD)] for grade in GRADES
                 if "pair_%s_%s_s%g_c%g" % (grade, process, PAIR_MID_SLEW, PAIR_MID_LOAD) in results}
        read_energy = {phase: max(r["read_energy_%s_pj" % phase] for r in reads.values()) * energy_scale
                       for phase in ("high", "low")}
        energy = results["energy_" + process]
        middle = results.get("midpoint_" + process) or results["read_%s_s%g_c%g" % (process, CLOCK_SLEWS[0], LOADS[0])]
        caps = dict(middle["pin_cap_pf"], **energy["pin_cap_pf"])
        capacitance = {"clk0": caps["clk0"], "addr0": caps["addr0_0"], "din0": caps["din0_0"],
                       "wmask0": caps["wmask0_0"], "csb0": caps["csb0"], "web0": caps["web0"]}
        # Port 1's inputs drive the same flops and clock buffer as port 0's
        capacitance.update({"clk1": capacitance["clk0"], "addr1": capacitance["addr0"], "csb1": capacitance["csb0"]})
        corners[corner_name] = {
            "process": process, "vdd": corner.vdd, "temp": corner.temp,
            "clk_slew_ns": PAIR_GRID_SLEWS, "load_pf": PAIR_GRID_LOADS,
            "read_fall_to_dout": {"cell_rise": t_fd, "cell_fall": t_fd, "rise_transition": slews, "fall_transition": falls},
            "rise_to_dout_change": {"cell_rise": t_min, "cell_fall": t_min, "rise_transition": slews, "fall_transition": falls},
            "constraint_related_slew_ns": [CONSTRAINT_RELATED_SLEW],
            "constraint_slew_ns": CONSTRAINT_SLEWS,
            "setup": constraints["setup"], "hold": constraints["hold"],
            "min_pulse_width": {phase: round(pulse_bound(results, phase, process), 4) for phase in ("high", "low")},
            "capacitance_pf": {pin: round(value, 5) for pin, value in capacitance.items()},
            "energy_pj": {"read": {"rise": round(read_energy["high"], 3), "fall": round(read_energy["low"], 3)},
                          "write": {k: round(v, 3) for k, v in energy["write"].items()},
                          "deselected": {k: round(v, 3) for k, v in energy["deselected"].items()}},
            "leakage_mw": round(results["leakage_" + process]["leakage_mw"], 5),
        }
    bounded_by_ss = ["the %s phase's minimum width at %s is the ss figure" % (phase, c) for c in ("tt", "ff")
                     for phase in ("high", "low") if "pulse_%s_%s" % (phase, c) not in results]
    measured = {"macro": MACRO, "generator": "sram/characterize.py",
                "note": "Written by sram/characterize.py from its runs; do not edit. Read tables are bounds: the worse "
                        "of both grades' waveforms, raised (t_fd) or lowered (t_min) by the most a read between grid "
                        "points differs from the table there, rounded outward to 1 ps; setup and hold are bisections "
                        "moved outward by their resolution. " + "; ".join(notes + bounded_by_ss),
                "corners": corners}
    with open(measured_path, "w") as out:
        out.write(json.dumps(measured, indent=1, sort_keys=True) + "\n")
    log("wrote %s" % measured_path)


def write_judged_netlists(folder):
    """The whole netlist that the decks simulate, with its bit-cell cards, for each corner's judging."""
    for corner in CORNER_NAMES:
        target = os.path.join(folder, corner)
        os.makedirs(target, exist_ok=True)
        write_netlist(os.path.join(target, "macro.spice"), set(range(ROWS)), {}, wire_loads())
        with open(os.path.join(target, MACRO + ".sp"), "w") as out:
            for part in ("latch_models.spice", "macro.spice"):
                out.write(open(os.path.join(target, part)).read())
                os.remove(os.path.join(target, part))
        log("wrote %s" % os.path.join(target, MACRO + ".sp"))


def main():
    parser = argparse.ArgumentParser(description="SRAM macro characterization")
    parser.add_argument("--out", default="build/sram/char")
    parser.add_argument("--corners", default="ss,tt,ff")
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--steps", default="read,energy,sweep")
    parser.add_argument("--grades", default=",".join(GRADES))
    parser.add_argument("--points", help="only these read points, as slew:load,...")
    parser.add_argument("--rejudge", action="store_true", help="judge the grid's decks again from their logs and stop")
    parser.add_argument("--netlists", help="write the judged netlists into this folder and stop")
    parser.add_argument("--measured", help="assemble the measurements file from the results and stop")
    parser.add_argument("--earlier", action="append", default=[],
                        help="results of earlier runs that this folder's results override, for --measured")
    parser.add_argument("--corrections", help="the whole netlist's ratios and the wire's delay per corner, for --measured")
    args = parser.parse_args()
    if args.netlists:
        write_judged_netlists(args.netlists)
        return
    corners = [corner_by_name(c) for c in args.corners.split(",")]
    steps = args.steps.split(",")
    os.makedirs(args.out, exist_ok=True)
    results_path = os.path.join(args.out, "results.json")
    results = json.load(open(results_path)) if os.path.exists(results_path) else {}
    # Judge the grid's decks again from their logs, after a change of the judging rules
    if args.rejudge:
        for name in sorted(results):
            found = re.match(r"(pair|between)_(\w+?)_(ss|tt|ff)_s([0-9.]+)_c([0-9.]+)$", name)
            if not found:
                continue
            kind, grade, process, clock_slew, load = found.groups()
            corner = corner_by_name(process)
            deck = pair_deck(corner, grade, float(clock_slew), float(load), settled=True)
            restart_at_quiet(deck, os.path.join(args.out, "prefix_%s_%s" % (grade, process), "initial.ic"))
            folder = os.path.join(args.out, name)
            figures, failed = figures_in_log(open(os.path.join(folder, "run.log")).read())
            value = pair_figures(deck, figures, failed, folder)
            value["seconds"] = results[name]["seconds"]
            results[name] = value
        with open(results_path, "w") as out:
            json.dump(results, out, indent=1, sort_keys=True)
        log("judged %s again" % results_path)
        return
    if args.measured:
        merged = {}
        for path in args.earlier:
            merged.update(json.load(open(path)))
        merged.update(results)
        corrections = json.load(open(args.corrections))["corners"] if args.corrections else {}
        collect(merged, args.measured, corrections)
        return
    lock = threading.Lock()

    def keep(name, value):
        with lock:
            results[name] = value
            with open(results_path, "w") as out:
                json.dump(results, out, indent=1, sort_keys=True)

    def one(name, deck, judge):
        if name in results:
            log("%s done before" % name)
            return results[name]
        folder = os.path.join(args.out, name)
        figures, failed, seconds = run(folder, deck.write(folder), args.timeout)
        value = judge(figures, failed)
        value["seconds"] = round(seconds)
        keep(name, value)
        log("%s done in %d s" % (name, seconds))
        return value

    def one_in_folder(name, deck, judge):
        if name in results:
            log("%s done before" % name)
            return results[name]
        folder = os.path.join(args.out, name)
        figures, failed, seconds = run(folder, deck.write(folder), args.timeout)
        value = judge(deck, figures, failed, folder)
        value["seconds"] = round(seconds)
        keep(name, value)
        log("%s done in %d s%s" % (name, seconds, ": t_fd %.4f ns" % value["t_fd"] if "t_fd" in value else ""))
        return value

    def grid_of(corner, grade, points):
        prefix = "prefix_%s_%s" % (grade, corner.process)
        deck = pair_deck(corner, grade, PAIR_MID_SLEW, PAIR_MID_LOAD, settled=True)
        deck.stop = deck.quiet + 0.1
        deck.measures = ["let supply = -i(Vdd)", "meas tran state_current avg supply from=%gn to=%gn"
                         % (deck.quiet - STATE_WINDOW, deck.quiet)]
        one_in_folder(prefix, deck, prefix_figures)
        state = os.path.join(args.out, prefix, "initial.ic")
        for kind, clock_slew, load in points:
            name = "%s_%s_%s_s%g_c%g" % (kind, grade, corner.process, clock_slew, load)
            deck = pair_deck(corner, grade, clock_slew, load, settled=True)
            restart_at_quiet(deck, state)
            # Each grid point is a deck of its own in the pool; this thread waits for none
            futures.append(pool.submit(one_in_folder, name, deck, pair_figures))

    def chain(name, sweep, decks=SEARCH_DECKS):
        if name in results:
            log("%s done before" % name)
            return
        for step in range(decks):
            folder = os.path.join(args.out, "%s_%d" % (name, step))
            deck = sweep.deck()
            figures, failed, seconds = run(folder, deck.write(folder), args.timeout)
            sweep.judge(figures)
            log("%s step %d in %d s: %s" % (name, step, seconds, sweep.bounds))
        if isinstance(sweep, PulseSearch):
            keep(name, {"bounds": sweep.bounds, "points": sweep.points})
        else:
            keep(name, {"bounds": {"%s_%d" % key: value for key, value in sweep.bounds.items()},
                        "results": sweep.results(), "points": sweep.points})

    # Submit the read grid first, then the whole netlist, single decks and the chains
    futures = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for corner in corners:
            if "read" in steps:
                for clock_slew in CLOCK_SLEWS:
                    for load in LOADS:
                        name = "read_%s_s%g_c%g" % (corner.process, clock_slew, load)
                        deck = read_deck(corner, clock_slew, load)
                        futures.append(pool.submit(one, name, deck, lambda f, x, c=corner, d=deck: read_figures(c, d, f, x)))
        for corner in corners:
            # Back-to-back reads at each grade's waveform over the grid and between its points, each
            # restarted from the state before the first read's fall that one unsplit run gives
            for grade in args.grades.split(","):
                points = []
                if "pair" in steps:
                    points += [("pair", s, c) for s in PAIR_GRID_SLEWS for c in PAIR_GRID_LOADS]
                if "between" in steps:
                    points += [("between", s, c) for s, c in between_points()]
                if args.points:
                    wanted = [tuple(float(v) for v in p.split(":")) for p in args.points.split(",")]
                    points = [p for p in points if (p[1], p[2]) in wanted]
                if points:
                    futures.append(pool.submit(grid_of, corner, grade, points))
            if "trend" in steps and corner.process == "ss":
                # The 100 MHz grade's high phase at 3.6 ns, against its 4.0 ns at the same point
                for high in (3.6, 4.0):
                    name = "trend_%s_h%g" % (corner.process, high)
                    deck = pair_deck(corner, "100mhz", PAIR_MID_SLEW, PAIR_MID_LOAD, settled=True, high=high)
                    futures.append(pool.submit(one_in_folder, name, deck, pair_figures))
        for corner in corners:
            if "leak" in steps:
                name = "leakage_%s" % corner.process
                deck = leakage_deck(corner)
                cells = ROWS * COLS - len(deck.kept_rows()) * COLS

                def leakage(f, x, c=corner, cells=cells):
                    per_cell = cell_leakage(c, os.path.join(args.out, "cell_leakage_" + c.process))
                    reduced = f["leak_current"] * c.vdd * 1e3
                    return {"leakage_mw": reduced + cells * per_cell, "reduced_mw": reduced,
                            "cell_mw": per_cell, "lumped_cells": cells}
                futures.append(pool.submit(one, name, deck, leakage))
            if "mid" in steps:
                name = "midpoint_%s" % corner.process
                deck = read_deck(corner, MID_SLEW, MID_LOAD)
                futures.append(pool.submit(one, name, deck, lambda f, x, c=corner, d=deck: read_figures(c, d, f, x)))
            if "short_high" in steps:
                # Reads after the 100 MHz grade's shortest high phase, at the grid's corners
                for clock_slew in CLOCK_SLEWS:
                    for load in LOADS:
                        name = "short_high_%s_s%g_c%g" % (corner.process, clock_slew, load)
                        deck = read_deck(corner, clock_slew, load, high=SHORT_HIGH)
                        futures.append(pool.submit(one, name, deck, lambda f, x, c=corner, d=deck: read_figures(c, d, f, x)))
            if "full" in steps:
                name = "full_%s" % corner.process
                deck = read_deck(corner, MID_SLEW, MID_LOAD, full=True)
                futures.append(pool.submit(one, name, deck, lambda f, x, c=corner, d=deck: read_figures(c, d, f, x)))
            if "agree" in steps:
                # One setup and one hold of din0 on the whole macro, around the input stage's figures
                for kind in ("setup", "hold"):
                    found = results["%s_%s_t%g" % (kind, corner.process, CONSTRAINT_SLEWS[0])]["bounds"]
                    for full in (False, True):
                        name = "agree_%s_%s_%s" % (kind, corner.process, "full" if full else "reduced")
                        sweep = Sweep(kind, corner, CONSTRAINT_SLEWS[0], input_stage=False, tests=1)
                        sweep.full = full
                        sweep.judged = ["din0"]
                        for direction in (0, 1):
                            low, high = found["din0_%d" % direction]
                            sweep.bounds[("din0", direction)] = [low - 0.008, high + 0.008]
                        futures.append(pool.submit(chain, name, sweep, 1))
        for corner in corners:
            if "port1" in steps and corner.process in ("ss", "ff"):
                name = "port1_%s" % corner.process
                deck = port1_deck(corner)
                futures.append(pool.submit(one, name, deck, lambda f, x, c=corner: port1_figures(c, f)))
            if "energy" in steps:
                name = "energy_%s" % corner.process
                deck = energy_deck(corner)
                futures.append(pool.submit(one, name, deck, lambda f, x, c=corner, d=deck: energy_figures(c, d, f)))
        for corner in corners:
            if "pulse" in steps:
                for phase in ("high", "low"):
                    name = "pulse_%s_%s" % (phase, corner.process)
                    futures.append(pool.submit(chain, name, PulseSearch(phase, corner),
                                               PULSE_DECKS.get((phase, corner.process), 1)))
            if "sweep" in steps:
                for kind in ("setup", "hold"):
                    for slew in CONSTRAINT_SLEWS:
                        name = "%s_%s_t%g" % (kind, corner.process, slew)
                        futures.append(pool.submit(chain, name, Sweep(kind, corner, slew)))
        # Grid runs add their points' decks as they go, so walk the list as it grows
        failures = 0
        done = 0
        while done < len(futures):
            future = futures[done]
            done += 1
            try:
                future.result()
            except Exception as error:
                failures += 1
                log("FAILED: %s" % error)
    if failures:
        raise SystemExit("characterize: %d runs failed" % failures)


if __name__ == "__main__":
    main()
