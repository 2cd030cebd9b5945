#!/usr/bin/env python3
# SRAM view check

import argparse
import concurrent.futures
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import characterize as characterization  # noqa: E402
from liberty import parse_liberty  # noqa: E402
from spice import MACRO, corner_by_name  # noqa: E402

DELAY_TOLERANCE = 0.05
DELAY_FLOOR = 0.002
OPTIMISM = 0.002
PESSIMISM = 0.020
WINDOW = 0.030


def say(message):
    print("view-check: " + message, flush=True)


def table_value(group, name, row, column):
    """One entry of a Liberty table group, by row and column."""
    rows = group.child(name).attr("values")
    return float(rows[row].strip('" ').split(",")[column])


def interpolated(group, name, first, second):
    """A two-index table read between its points, as a timer reads it."""
    rows = [[float(v) for v in row.strip('" ').split(",")] for row in group.child(name).attr("values")]
    template = characterization
    x, y = template.CLOCK_SLEWS, template.LOADS
    i = max(j for j in range(len(x) - 1) if x[j] <= first)
    k = max(j for j in range(len(y) - 1) if y[j] <= second)
    u = (first - x[i]) / (x[i + 1] - x[i])
    v = (second - y[k]) / (y[k + 1] - y[k])
    return ((1 - u) * (1 - v) * rows[i][k] + u * (1 - v) * rows[i + 1][k]
            + (1 - u) * v * rows[i][k + 1] + u * v * rows[i + 1][k + 1])


def read_view(path):
    """t_fd and t_min at the middle of the read tables and din0's setup and hold, from the view."""
    library = parse_liberty(open(path).read())
    cell = library.child("cell", MACRO)
    point = (characterization.MID_SLEW, characterization.MID_LOAD)
    figures = {}
    for bus in cell.children("bus"):
        for holder in [bus] + bus.children("pin"):
            for timing in holder.children("timing"):
                kind = timing.attrs.get("timing_type")
                if bus.name == "dout0" and kind == "falling_edge":
                    figures["t_fd"] = interpolated(timing, "cell_rise", *point)
                elif bus.name == "dout0" and kind == "rising_edge":
                    figures["t_min"] = interpolated(timing, "cell_fall", *point)
                elif bus.name == "din0" and kind in ("setup_rising", "hold_rising"):
                    check = kind.split("_")[0]
                    figures[check + "_rise"] = table_value(timing, "rise_constraint", 0, 0)
                    figures[check + "_fall"] = table_value(timing, "fall_constraint", 0, 0)
    missing = {"t_fd", "t_min", "setup_rise", "setup_fall", "hold_rise", "hold_fall"} - set(figures)
    if missing:
        raise SystemExit("view-check: %s lacks %s" % (path, ", ".join(sorted(missing))))
    return figures


def check_corner(corner, view, out, timeout):
    """Simulate the view's points again and compare; returns a list of (item, passed, text)."""
    items = []
    deck = characterization.read_deck(corner, characterization.MID_SLEW, characterization.MID_LOAD)
    folder = os.path.join(out, "read_" + corner.process)
    figures, failed, seconds = characterization.run(folder, deck.write(folder), timeout)
    read = characterization.read_figures(corner, deck, figures, failed)
    simulated_min = min(read["t_min_partner_fall"], read["t_min_same_fall"])
    for name, viewed, simulated in (("t_fd", view["t_fd"], read["t_fd"]), ("t_min", view["t_min"], simulated_min)):
        allowed = max(DELAY_TOLERANCE * abs(simulated), DELAY_FLOOR)
        good = abs(viewed - simulated) <= allowed
        items.append(("%s/%s" % (corner.name, name), good,
                      "view %.4f ns, simulated %.4f ns, allowed %.4f ns" % (viewed, simulated, allowed)))
    for kind in ("setup", "hold"):
        sweep = characterization.Sweep(kind, corner, characterization.CONSTRAINT_SLEWS[0], tests=1)
        sweep.judged = ["din0"]
        directions = {1: view[kind + "_rise"], 0: view[kind + "_fall"]}
        for direction, value in directions.items():
            sweep.bounds[("din0", direction)] = [value - WINDOW, value + WINDOW]
        folder = os.path.join(out, "%s_%s" % (kind, corner.process))
        figures, failed, seconds = characterization.run(folder, sweep.deck().write(folder), timeout)
        sweep.judge(figures)
        for direction, value in directions.items():
            boundary = sweep.bounds[("din0", direction)][1]
            good = value - PESSIMISM <= boundary <= value + OPTIMISM
            edge = "rise" if direction else "fall"
            items.append(("%s/din0_%s_%s" % (corner.name, kind, edge), good,
                          "view %.4f ns, simulated %.4f ns" % (value, boundary)))
    return items


def main():
    parser = argparse.ArgumentParser(description="Check the SRAM views against fresh simulations")
    parser.add_argument("--views", default="build/stabilizer/views/lib")
    parser.add_argument("--out", default="build/sram/view_check")
    parser.add_argument("--corners", default="ss,tt,ff")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    corners = [corner_by_name(c) for c in args.corners.split(",")]
    views = {}
    for corner in corners:
        path = os.path.join(args.views, "%s_%s.lib" % (MACRO, corner.name))
        if not os.path.isfile(path):
            raise SystemExit("view-check: %s is missing" % path)
        views[corner.name] = read_view(path)
        say("%s: view t_fd %.4f ns, t_min %.4f ns" % (corner.name, views[corner.name]["t_fd"], views[corner.name]["t_min"]))
    items = []
    with concurrent.futures.ThreadPoolExecutor(len(corners)) as pool:
        futures = [pool.submit(check_corner, corner, views[corner.name], args.out, args.timeout) for corner in corners]
        for future in futures:
            items += future.result()
    for name, good, text in items:
        say("%s %s: %s" % ("pass" if good else "FAIL", name, text))
    failures = sum(1 for _, good, _ in items if not good)
    print("view-check: %d passed, %d failed" % (len(items) - failures, failures), flush=True)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
