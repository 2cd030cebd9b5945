#!/usr/bin/env python3
# Whole-netlist reads in restarted runs

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from characterize import (FIRST, PAIR_MID_LOAD, PAIR_TAIL, PAIR_MID_SLEW, check_state, pair_deck,  # noqa: E402
                          pair_figures, pair_measures, quiet_instant, read_state, log, run)
from spice import corner_by_name  # noqa: E402

GRADE = "80mhz"
OPTIONS = []
FIRST_READ, PARTNER_READ, SAME_READ = 2, 3, 4
PROFILE_WINDOW = 2.0
CHECK_AFTER_RESTART = 0.12


def simulate(folder, deck, timeout):
    """Run one deck under a resource monitor: printed figures, failed measures, seconds, peak memory."""
    if OPTIONS:
        deck.options = OPTIONS[0]
    # Both netlists of the comparison without the control nets' wire load, as its first runs had it
    deck.control_load = False
    return run(folder, deck.write(folder), timeout, monitor=True)


def merged_state(reduced_state, deck, path):
    """A whole netlist's start from the reduced netlist's state: the periphery, bit lines and word lines
    as the reduced run left them, and every cell at its contents."""
    voltages, at = read_state(reduced_state)
    lines = ["* whole netlist's start, from %s" % reduced_state, "* Recorded at simulation time: %.9g" % (at * 1e-9)]
    lines += [".ic v(%s) = %.9g" % (node, value) for node, value in sorted(voltages.items())]
    for node, value in deck.cell_nodes():
        if node.lower() not in voltages:
            lines.append(".ic v(%s) = %g" % (node, value * deck.corner.vdd))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return at


def restarted(deck, state, origin, stop, dumps):
    deck.state, deck.origin = state, origin
    deck.stop = stop - origin
    deck.dumps = [(at - origin, name) for at, name in dumps]
    return deck


def segment_deck(corner, segment, state, full, threads):
    """Segment a: from the quiet instant before the first read's fall to the one before the partner's,
    which holds the first read, the partner's t_min and one period's energy. Segment b: to the end of
    the same-column t_min."""
    deck = pair_deck(corner, GRADE, PAIR_MID_SLEW, PAIR_MID_LOAD, full=full)
    deck.threads = threads
    deck.segment = segment
    voltages, origin = read_state(state)
    first, partner = FIRST_READ, PARTNER_READ
    if segment == "a":
        end = quiet_instant(deck, partner)
        restarted(deck, state, origin, end + 0.1, [(origin + CHECK_AFTER_RESTART, "initial.ic"), (end, "quiet.ic")]
                  + progress_marks(origin, end))
        deck.measures = pair_measures(deck, reads=(first,))
        deck.measures.append("meas tran charge_period integ supply from=0n to=%gn" % deck_time(deck, end))
    else:
        end = deck.rise(SAME_READ) + PAIR_TAIL[corner.process]
        restarted(deck, state, origin, end, [(origin + CHECK_AFTER_RESTART, "initial.ic")] + progress_marks(origin, end))
        deck.measures = pair_measures(deck, reads=(partner,))
    deck.measures.append("meas tran state_current avg supply from=%gn to=%gn"
                         % (CHECK_AFTER_RESTART - 0.07, CHECK_AFTER_RESTART))
    return deck


def supply_before_edge(figures):
    if "state_current" not in figures:
        raise RuntimeError("restarted run: no supply current before the first edge")
    return figures["state_current"]


def progress_marks(origin, end):
    """A state file every nanosecond: their times show the run's rate, and a run stopped early can go on
    from the last."""
    return [(origin + t, "progress_%02d.ic" % t) for t in range(1, int(end - origin))]


def deck_time(deck, absolute):
    return absolute - deck.origin


def figures_of(deck, figures, failed, folder):
    """t_fd, t_min, energy and the state check of a restarted run."""
    result = pair_figures_partial(deck, figures, failed)
    result["state"] = check_state(deck, os.path.join(folder, "initial.ic"), supply_before_edge(figures),
                                  judge_supply=deck.segment == "a")
    return result


def pair_figures_partial(deck, figures, failed):
    vdd = deck.corner.vdd
    result = {}
    for k in (FIRST_READ, PARTNER_READ):
        ones = [b for b in range(32) if (deck.expected[k] >> b) & 1]
        names = ["fd%d_%d" % (k, b) for b in ones]
        if not all(n in figures for n in names):
            if any(n in figures for n in names):
                raise RuntimeError("restarted run: t_fd of read %d only in part (failed: %s)" % (k, sorted(failed)[:4]))
            continue
        result["t_fd_read%d" % k] = max(figures[n] for n in names) * 1e9
        falls = ["minf%d_%d" % (k + 1, b) for b in ones]
        if not all(n in figures for n in falls):
            raise RuntimeError("restarted run: t_min after read %d missing (failed: %s)" % (k, sorted(failed)[:4]))
        result["t_min_after_read%d" % k] = min(figures[n] for n in falls) * 1e9
        zeros = [b for b in range(32) if not (deck.expected[k] >> b) & 1]
        risen = [b for b in zeros if figures.get("zero%d_%d" % (k, b), vdd) > 0.1 * vdd]
        if risen:
            raise RuntimeError("restarted run: read %d wrong or unchecked at bits %s" % (k, risen[:4]))
        window = min(deck.rise(k + 1) + figures["minf%d_%d" % (k + 1, b)] * 1e9
                     - deck.fall(k) - figures["full%d_%d" % (k, b)] * 1e9 for b in ones)
        if window <= 0:
            raise RuntimeError("restarted run: read %d never valid at dout0" % k)
        result["valid_window_read%d" % k] = window
    if "charge_period" in figures:
        result["read_energy_period_pj"] = figures["charge_period"] * vdd * 1e12
    return result


def absolute_time(path, origin):
    """A restarted run's state file on the sequence's own time axis."""
    if not os.path.exists(path):
        return
    text = open(path).read()
    found = re.search(r"Recorded at simulation time: (\S+)", text)
    if not found:
        raise RuntimeError("%s: no time in the state file" % path)
    at = float(found.group(1)) + origin * 1e-9
    with open(path, "w") as out:
        out.write(text.replace(found.group(0), "Recorded at simulation time: %.9g" % at))


def record(folder, name, value):
    path = os.path.join(folder, "results.json")
    results = json.load(open(path)) if os.path.exists(path) else {}
    results[name] = value
    with open(path, "w") as out:
        json.dump(results, out, indent=1, sort_keys=True)


def main():
    parser = argparse.ArgumentParser(description="Whole-netlist reads in restarted runs")
    parser.add_argument("step", choices=["quiet", "split", "profile", "whole", "compare"])
    parser.add_argument("--out", default="build/sram/whole")
    parser.add_argument("--corner", default="ss")
    parser.add_argument("--segment", choices=["a", "b"], default="a")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--state", help="the state file a restarted run starts from")
    parser.add_argument("--timeout", type=int, default=5 * 3600)
    parser.add_argument("--tag", default="")
    parser.add_argument("--options", help="the simulator's options in place of the decks' own")
    parser.add_argument("--wire", default="sram/wire_resistance.json")
    parser.add_argument("--corrections", default="sram/corrections.json")
    args = parser.parse_args()
    corner = corner_by_name(args.corner)
    process = corner.process
    if args.options:
        OPTIONS.append(args.options)
    os.makedirs(args.out, exist_ok=True)

    # Reduced netlist, unsplit, with its state at both quiet instants
    if args.step == "quiet":
        folder = os.path.join(args.out, "quiet_%s%s" % (process, args.tag))
        deck = pair_deck(corner, GRADE, PAIR_MID_SLEW, PAIR_MID_LOAD)
        deck.threads = args.threads
        deck.dumps += [(quiet_instant(deck, PARTNER_READ), "quiet_b.ic")]
        figures, failed, seconds, memory = simulate(folder, deck, args.timeout)
        value = pair_figures(deck, figures, failed, folder)
        value.update(seconds=round(seconds), peak_gb=round(memory, 2), simulated_ns=deck.stop)
        record(args.out, "quiet_%s%s" % (process, args.tag), value)
        log("quiet %s: %d s, t_fd %.4f ns" % (process, seconds, value["t_fd"]))

    # Reduced or whole netlist restarted at a quiet instant
    if args.step in ("split", "whole"):
        full = args.step == "whole"
        name = "%s_%s_%s%s" % (args.step, process, args.segment, args.tag)
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        state = os.path.abspath(args.state)
        if full and args.segment == "a":
            probe = pair_deck(corner, GRADE, PAIR_MID_SLEW, PAIR_MID_LOAD, full=True)
            merged_state(state, probe, os.path.join(folder, "start.ic"))
            state = os.path.join(folder, "start.ic")
        deck = segment_deck(corner, args.segment, state, full, args.threads)
        log("%s: %.2f ns from %.4f ns at %d threads" % (name, deck.stop, deck.origin, args.threads))
        figures, failed, seconds, memory = simulate(folder, deck, args.timeout)
        absolute_time(os.path.join(folder, "quiet.ic"), deck.origin)
        value = figures_of(deck, figures, failed, folder)
        value.update(seconds=round(seconds), peak_gb=round(memory, 2), simulated_ns=round(deck.stop, 4),
                     origin_ns=round(deck.origin, 4), threads=args.threads,
                     ns_per_hour=round(deck.stop / seconds * 3600, 3))
        record(args.out, name, value)
        log("%s: %d s, %s" % (name, seconds, json.dumps(value)))

    # Simulation rate of the whole netlist over the first read's fall
    if args.step == "profile":
        name = "profile_%s_t%d" % (process, args.threads)
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        probe = pair_deck(corner, GRADE, PAIR_MID_SLEW, PAIR_MID_LOAD, full=True)
        origin = merged_state(os.path.abspath(args.state), probe, os.path.join(folder, "start.ic"))
        deck = pair_deck(corner, GRADE, PAIR_MID_SLEW, PAIR_MID_LOAD, full=True)
        deck.threads = args.threads
        restarted(deck, os.path.join(folder, "start.ic"), origin, origin + PROFILE_WINDOW,
                  [(origin + CHECK_AFTER_RESTART, "initial.ic")])
        half = corner.vdd / 2
        deck.measures = ["let supply = -i(Vdd)",
                         "meas tran state_current avg supply from=%gn to=%gn" % (CHECK_AFTER_RESTART - 0.07, CHECK_AFTER_RESTART),
                         "meas tran window_charge integ supply from=0n to=%gn" % PROFILE_WINDOW,
                         "meas tran wordline trig v(clk0) val=%g fall=1 targ v(xmem.xbank0.wl_0_%d) val=%g rise=1"
                         % (half, FIRST >> 1, half)]
        log("%s: %.2f ns from %.4f ns" % (name, PROFILE_WINDOW, origin))
        figures, failed, seconds, memory = simulate(folder, deck, args.timeout)
        value = {"seconds": round(seconds), "peak_gb": round(memory, 2), "threads": args.threads,
                 "window_ns": PROFILE_WINDOW, "ns_per_hour": round(PROFILE_WINDOW / seconds * 3600, 3),
                 "wordline_ns": figures.get("wordline", 0) * 1e9 or None,
                 "state": check_state(deck, os.path.join(folder, "initial.ic"), supply_before_edge(figures))}
        record(args.out, name, value)
        log("%s: %d s, %s" % (name, seconds, json.dumps(value)))


    # Whole against reduced, and the corrections that the views carry
    if args.step == "compare":
        compare(args.out, args.wire, args.corrections)


ITEMS = {"a": ("t_fd_read2", "t_min_after_read2", "read_energy_period_pj"), "b": ("t_fd_read3", "t_min_after_read3")}
LATER_IS_WORSE = {"t_fd_read2": True, "t_fd_read3": True, "t_min_after_read2": False, "t_min_after_read3": False,
                  "read_energy_period_pj": True}


def compare(folder, wire_path, corrections_path):
    """Each segment of the whole netlist against the reduced netlist restarted at the same instants;
    a figure worse on the whole netlist by more than the simulator's repeatability sets the ratio the
    views carry."""
    results = json.load(open(os.path.join(folder, "results.json")))
    wire = json.load(open(wire_path))
    corrections = {"generator": "sram/whole.py compare", "corners": {}}
    for process in ("ss", "tt", "ff"):
        entry = {"far_bit_ns": wire_far_bit(wire, process), "compared": {}, "not_compared": []}
        again, first = results.get("quiet_%s_again" % process), results.get("quiet_%s" % process)
        if again and first:
            entry["repeatability_ns"] = max(abs(again["t_fd"] - first["t_fd"]),
                                            abs(again["t_min_partner_fall"] - first["t_min_partner_fall"]))
        tolerance = entry.get("repeatability_ns", 0.0)
        ratios = {"t_fd": [1.0], "t_min": [1.0], "energy": [1.0]}
        for segment, items in ITEMS.items():
            whole = results.get("whole_%s_%s" % (process, segment))
            reduced = results.get("split_%s_%s" % (process, segment))
            if not whole or not reduced:
                entry["not_compared"] += list(items)
                continue
            for item in items:
                difference = whole[item] - reduced[item]
                worse = difference > tolerance if LATER_IS_WORSE[item] else -difference > tolerance
                entry["compared"][item] = {"whole": whole[item], "reduced": reduced[item], "worse": worse}
                if worse:
                    kind = "energy" if "energy" in item else item[:5].rstrip("_")
                    ratios["t_fd" if kind == "t_fd" else "t_min" if kind == "t_min" else "energy"].append(
                        whole[item] / reduced[item])
        entry.update(t_fd_ratio=max(ratios["t_fd"]), t_min_ratio=min(ratios["t_min"]),
                     energy_ratio=max(ratios["energy"]),
                     basis="whole netlist against reduced, restarted alike, %s compared" % len(entry["compared"])
                     if entry["compared"] else "whole netlist not compared")
        corrections["corners"][process] = entry
        log("%s: %s" % (process, json.dumps(entry)))
    with open(corrections_path, "w") as out:
        json.dump(corrections, out, indent=1, sort_keys=True)
        out.write("\n")


def wire_far_bit(wire, process):
    """The far bit's word-line and bit-line Elmore delay at the corner, the bound with the cells' load
    lumped at the far end, in ns."""
    corner = corner_by_name(process).name
    found = wire.get("far_bit_elmore_ps", {}).get(corner)
    if not found or "bound" not in found:
        raise SystemExit("whole: the wire file gives no far-bit delay at %s" % corner)
    return round(found["bound"] / 1000.0, 4)


if __name__ == "__main__":
    main()
