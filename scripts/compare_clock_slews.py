#!/usr/bin/env python3
"""Compare the clock pins' slew at ss on the flow's extraction with that on sign-off's.

Reads two lists written by clock_pin_slews.tcl from the same layout, one on each set of
parasitics, and prints, by the pin's distance from its net's driver, how much slower sign-off's
extraction reads the pins, the pins over the limit on either, and the worst sign-off slew among
the pins that the flow reads at or under each aim. Exits 1 when the lists do not hold the same pins.
"""

import argparse
import sys

BINS = [(0, 50), (50, 100), (100, 150), (150, 200), (200, 300), (300, 100000)]


def read_pins(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"compare: {path}:{number}: cannot read {line.strip()!r}")
            net, pin, slew, distance = fields
            pins[pin] = (net, float(slew), float(distance))
    if not pins:
        sys.exit(f"compare: {path} holds no pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="pins on the flow's extraction")
    parser.add_argument("signoff", help="pins on sign-off's extraction")
    parser.add_argument("--limit", type=float, default=0.2, help="clock-path slew limit, ns")
    parser.add_argument("--source", default="", help="what the lists were made from")
    args = parser.parse_args()

    flow = read_pins(args.flow)
    signoff = read_pins(args.signoff)
    if flow.keys() != signoff.keys():
        only = sorted(set(flow) ^ set(signoff))
        print(f"compare: the lists differ in {len(only)} pins, such as {only[0]}")
        return 1

    rows = [(signoff[pin][1], flow[pin][1], flow[pin][2], pin, flow[pin][0]) for pin in flow]
    if args.source:
        print(f"Source: {args.source}")
    print(f"{len(rows)} clock pins; sign-off slew minus flow slew at ss, by distance from the driver")
    print()
    print(f"  {'distance um':14s} {'pins over 150 ps':>17s} {'most slower':>12s} {'pins over 180 ps':>17s} {'most slower':>12s}")
    for low, high in BINS:
        cells = []
        for floor in (0.15, 0.18):
            gaps = [s - f for s, f, d, _, _ in rows if f > floor and low <= d < high]
            cells.append(f"{len(gaps):17d} {('%+.1f ps' % (max(gaps) * 1000)) if gaps else '-':>12s}")
        span = f"{low} to {high}" if high < 100000 else f"{low} and more"
        print(f"  {span:14s} {cells[0]} {cells[1]}")
    print()
    print(f"Pins over {args.limit * 1000:.0f} ps: {sum(1 for r in rows if r[0] > args.limit)} on sign-off's extraction, "
          f"{sum(1 for r in rows if r[1] > args.limit)} on the flow's")
    for slew, flow_slew, distance, pin, net in sorted(rows, reverse=True):
        if slew <= args.limit:
            break
        print(f"  {pin}: {slew * 1000:.1f} ps on sign-off's, {flow_slew * 1000:.1f} ps on the flow's, "
              f"{distance:.0f} um from the driver of {net}")
    print()
    for aim in (0.17, 0.18, 0.19):
        kept = [r[0] for r in rows if r[1] <= aim]
        print(f"Pins the flow reads at or under {aim * 1000:.0f} ps: at most {max(kept) * 1000:.1f} ps on sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
