#!/usr/bin/env python3
# SRAM view check

import argparse
import concurrent.futures
import json
import os
import sys
import threading

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import characterize as characterization  # noqa: E402
from liberty import parse_liberty  # noqa: E402
from spice import MACRO, corner_by_name  # noqa: E402

# One-sided: a view may be pessimistic by up to 5% (20 ps on the constraints, whose figures sit near
# zero), never optimistic by more than 2 ps
PESSIMISM = 0.05
CONSTRAINT_PESSIMISM = 0.020
OPTIMISM = 0.002
WINDOW = 0.030
# Read points: one on the grid and two between its points that the generator never simulated, around
# the layout's clk0 slews (0.03 to 0.08 ns) and dout0 loads (3 to 4 fF)
POINTS = [(0.06, 0.004), (0.0333, 0.0023), (0.08, 0.0055)]


def say(message):
    print("view-check: " + message, flush=True)


def table_rows(group, name):
    return [numbers(row) for row in group.child(name).attr("values")]


def numbers(value):
    text = ",".join(value) if isinstance(value, list) else value
    return [float(v) for v in text.replace('"', "").split(",")]


def interpolated(timing, table, slew, load):
    """A two-index table read between its points, as a timer reads it."""
    group = timing.child(table)
    slews, loads = timing.indices[group.name]
    rows = [numbers(row) for row in group.attr("values")]
    if not slews[0] <= slew <= slews[-1] or not loads[0] <= load <= loads[-1]:
        raise SystemExit("view-check: point %g ns, %g pF lies outside the view's table" % (slew, load))
    i = max(j for j in range(len(slews) - 1) if slews[j] <= slew)
    k = max(j for j in range(len(loads) - 1) if loads[j] <= load)
    u = (slew - slews[i]) / (slews[i + 1] - slews[i])
    v = (load - loads[k]) / (loads[k + 1] - loads[k])
    return ((1 - u) * (1 - v) * rows[i][k] + u * (1 - v) * rows[i + 1][k]
            + (1 - u) * v * rows[i][k + 1] + u * v * rows[i + 1][k + 1])


def read_view(path):
    """The read arcs of dout0 and din0's setup and hold, from the view."""
    library = parse_liberty(open(path).read())
    cell = library.child("cell", MACRO)
    indices = {template.name: (numbers(template.attr("index_1")), numbers(template.attr("index_2")))
               for template in library.children("lu_table_template") if "index_2" in template.attrs}
    view = {}
    for bus in cell.children("bus"):
        for holder in [bus] + bus.children("pin"):
            for timing in holder.children("timing"):
                kind = timing.attrs.get("timing_type")
                timing.indices = indices
                if bus.name == "dout0" and kind == "falling_edge":
                    view["access"] = timing
                elif bus.name == "dout0" and kind == "rising_edge":
                    view["change"] = timing
                elif bus.name == "din0" and kind in ("setup_rising", "hold_rising"):
                    check = kind.split("_")[0]
                    for edge in ("rise", "fall"):
                        rows = table_rows(timing, edge + "_constraint")
                        view["%s_%s" % (check, edge)] = rows[0][0]
    missing = {"access", "change", "setup_rise", "setup_fall", "hold_rise", "hold_fall"} - set(view)
    if missing:
        raise SystemExit("view-check: %s lacks %s" % (path, ", ".join(sorted(missing))))
    return view


class Simulations:
    """Fresh simulations, kept in the output folder so that a second view can be judged on them."""

    def __init__(self, out, reuse, timeout):
        self.out, self.reuse, self.timeout = out, reuse, timeout
        self.path = os.path.join(reuse or out, "simulations.json")
        self.results = json.load(open(self.path)) if os.path.exists(self.path) else {}
        self.lock = threading.Lock()

    def keep(self, name, value):
        with self.lock:
            self.results[name] = value
            if not self.reuse:
                with open(self.path, "w") as out:
                    json.dump(self.results, out, indent=1, sort_keys=True)

    def read(self, corner, grade, slew, load):
        name = "read_%s_%s_s%g_c%g" % (grade, corner.process, slew, load)
        if name not in self.results:
            if self.reuse:
                raise SystemExit("view-check: %s was not simulated in %s" % (name, self.reuse))
            deck = characterization.pair_deck(corner, grade, slew, load, settled=True)
            folder = os.path.join(self.out, name)
            figures, failed, seconds = characterization.run(folder, deck.write(folder), self.timeout)
            value = characterization.pair_figures(deck, figures, failed, folder)
            value["seconds"] = round(seconds)
            self.keep(name, value)
            say("%s simulated in %d s" % (name, seconds))
        return self.results[name]

    def constraint(self, corner, kind, view):
        name = "%s_%s" % (kind, corner.process)
        if name not in self.results:
            if self.reuse:
                raise SystemExit("view-check: %s was not simulated in %s" % (name, self.reuse))
            sweep = characterization.Sweep(kind, corner, characterization.CONSTRAINT_SLEWS[0], tests=1)
            sweep.judged = ["din0"]
            for direction, edge in ((1, "rise"), (0, "fall")):
                value = view["%s_%s" % (kind, edge)]
                sweep.bounds[("din0", direction)] = [value - WINDOW, value + WINDOW]
            folder = os.path.join(self.out, name)
            figures, failed, seconds = characterization.run(folder, sweep.deck().write(folder), self.timeout)
            sweep.judge(figures)
            self.keep(name, {edge: sweep.bounds[("din0", direction)] for direction, edge in ((1, "rise"), (0, "fall"))})
            say("%s simulated in %d s" % (name, seconds))
        return self.results[name]


def far_bit(corner):
    """The far bit's wire delay that the views add to t_fd and the simulated netlist, which has no wire
    resistance, leaves out."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "corrections.json")
    corners = json.load(open(path))["corners"]
    if corner.process not in corners or "far_bit_ns" not in corners[corner.process]:
        raise SystemExit("view-check: %s gives no far-bit delay at %s" % (path, corner.name))
    return corners[corner.process]["far_bit_ns"]


def check_corner(corner, view, simulations):
    """Each item: (name, passed, text)."""
    items = []
    wire = far_bit(corner)
    for grade in characterization.GRADES:
        for slew, load in POINTS:
            read = simulations.read(corner, grade, slew, load)
            where = "%s/%s/s%g_c%g" % (corner.name, grade, slew, load)
            simulated_min = min(read["t_min_partner_fall"], read["t_min_same_fall"])
            # Access: never shorter than simulated, change after the rise never later
            access = interpolated(view["access"], "cell_rise", slew, load)
            change = interpolated(view["change"], "cell_fall", slew, load)
            for name, viewed, simulated, sign in (("t_fd", access, read["t_fd"] + wire, 1), ("t_min", change, simulated_min, -1)):
                margin = sign * (viewed - simulated)
                good = -OPTIMISM <= margin <= PESSIMISM * simulated
                items.append(("%s/%s" % (where, name), good, "view %.4f ns, simulated with the far bit's wire %.4f ns, %s by %.1f ps"
                              % (viewed, simulated, "pessimistic" if margin >= 0 else "optimistic", abs(margin) * 1e3)))
    for kind in ("setup", "hold"):
        found = simulations.constraint(corner, kind, view)
        for edge in ("rise", "fall"):
            viewed = view["%s_%s" % (kind, edge)]
            failing, passing = found[edge]
            # The least passing offset bounds the macro's need; the view must not ask less
            margin = viewed - passing
            good = -OPTIMISM <= margin <= max(PESSIMISM * abs(passing), CONSTRAINT_PESSIMISM)
            items.append(("%s/din0_%s_%s" % (corner.name, kind, edge), good,
                          "view %.4f ns, simulated between %.4f and %.4f ns" % (viewed, failing, passing)))
    return items


def main():
    parser = argparse.ArgumentParser(description="Check the SRAM views against fresh simulations")
    parser.add_argument("--views", default="build/stabilizer/views/lib")
    parser.add_argument("--out", default="build/sram/view_check")
    parser.add_argument("--reuse", help="judge on the simulations kept in this folder, and run none")
    parser.add_argument("--corners", default="ss,tt,ff")
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    corners = [corner_by_name(c) for c in args.corners.split(",")]
    os.makedirs(args.out, exist_ok=True)
    views = {}
    for corner in corners:
        path = os.path.join(args.views, "%s_%s.lib" % (MACRO, corner.name))
        if not os.path.isfile(path):
            raise SystemExit("view-check: %s is missing" % path)
        views[corner.name] = read_view(path)
    simulations = Simulations(args.out, args.reuse, args.timeout)

    # Simulate every point first, side by side
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(simulations.read, corner, grade, slew, load)
                   for corner in corners for grade in characterization.GRADES for slew, load in POINTS]
        futures += [pool.submit(simulations.constraint, corner, kind, views[corner.name])
                    for corner in corners for kind in ("setup", "hold")]
        for future in futures:
            future.result()
    items = []
    for corner in corners:
        items += check_corner(corner, views[corner.name], simulations)
    for name, good, text in items:
        say("%s %s: %s" % ("pass" if good else "FAIL", name, text))
    failures = sum(1 for _, good, _ in items if not good)
    print("view-check: %d passed, %d failed" % (len(items) - failures, failures), flush=True)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
