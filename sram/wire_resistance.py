#!/usr/bin/env python3
"""SRAM word-line and bit-line resistance"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

import klayout.db as db

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
ARRAY = MACRO + "_bitcell_array"
LAYERS = {"met1": 68, "met2": 69}
DRAWING, LABEL = 20, 5
CUTS = {"met1": [(67, 44), (68, 44)], "met2": [(68, 44), (69, 44)]}
MODELS = {"met1": "sky130_fd_pr__res_generic_m1", "met2": "sky130_fd_pr__res_generic_m2"}

# Port 0's row drivers sit west of the array and its column block south of it. A word line carries
# the driver's edge out to the far column. A bit line is pulled by the far row's cell and read at the
# column multiplexer, so its signal runs the other way, toward the driver end.
NETS = {
    "wl_0": {"layer": "met2", "axis": "x", "driver": MACRO + "_port_address", "signal_from": "driver",
             "labels": ["wl_0_0", "wl_0_42", "wl_0_127"]},
    "bl_0": {"layer": "met1", "axis": "y", "driver": MACRO + "_port_data", "signal_from": "far",
             "labels": ["bl_0_0", "bl_0_21", "bl_0_63"]},
    "br_0": {"layer": "met1", "axis": "y", "driver": MACRO + "_port_data", "signal_from": "far",
             "labels": ["br_0_0", "br_0_21", "br_0_63"]},
}

# Process library and temperature of each characterized corner, then the kit's resistance corners
# at the temperature that moves them furthest.
CORNERS = {"tt_025C_1v80": ("tt", 25), "ss_100C_1v60": ("ss", 100), "ff_n40C_1v95": ("ff", -40),
           "hh_100C": ("hh", 100), "ll_n40C": ("ll", -40)}
NOMINAL = "tt_025C_1v80"
DRAWN = "tt_025C_drawn_width"
SHEET_SIDE_UM = 1000.0
UNIT_LENGTH_UM = 100.0


def say(message):
    print("wire_resistance: " + message, flush=True)


def fail(message):
    print("wire_resistance: FAIL: " + message, file=sys.stderr, flush=True)
    sys.exit(1)


def kit_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    path = os.path.join(root, "sky130A", *parts)
    if not os.path.isfile(path):
        fail("kit file missing: " + path)
    return path


def label_point(layout, top, layer, text):
    iterator = db.RecursiveShapeIterator(layout, top, layout.find_layer(layer, LABEL))
    iterator.shape_flags = db.Shapes.STexts
    found = []
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.text_string == text and iterator.cell().name == ARRAY:
            found.append((iterator.trans() * shape.text).trans.disp)
        iterator.next()
    if len(found) != 1:
        fail("%d labels %s in %s, expected one" % (len(found), text, ARRAY))
    return db.Point(found[0].x, found[0].y)


def instance_box(layout, top, name):
    cell = layout.cell(name)
    if cell is None:
        fail("cell %s not in the layout" % name)
    boxes = []
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() == cell.cell_index():
            boxes.append(cell.bbox().transformed(iterator.trans() * iterator.inst_trans()))
        iterator.next()
    if len(boxes) != 1:
        fail("%d instances of %s, expected one" % (len(boxes), name))
    return boxes[0]


def connected_shape(layout, top, layer, seed):
    """Merged shape of one layer touching the seed point, grown until its box stops changing."""
    index = layout.find_layer(layer, DRAWING)
    probe = db.Region(db.Box(seed, seed).enlarged(1, 1))
    box = db.Box(seed, seed).enlarged(1, 1)
    while True:
        region = db.Region(top.begin_shapes_rec_touching(index, box.enlarged(2000, 2000))).merged()
        shape = region.interacting(probe)
        if shape.count() != 1:
            fail("%d shapes under the label at %s" % (shape.count(), seed))
        if shape.bbox() == box:
            return shape
        box = shape.bbox()


def contacts(layout, top, net_layer, shape):
    points = []
    for layer in CUTS[net_layer]:
        region = db.Region(top.begin_shapes_rec_touching(layout.find_layer(*layer), shape.bbox())).merged()
        points += [cut.bbox().center() for cut in region.interacting(shape).each()]
    return points


def cross_sections(shape, axis, centre):
    """Pieces of the wire between successive vertex coordinates along its axis, with their widths.
    Where a cut crosses more than one piece, the one on the wire's centre line is taken."""
    box = shape.bbox()
    along = (lambda point: point.x) if axis == "x" else (lambda point: point.y)
    coordinates = sorted({along(point) for polygon in shape.each() for point in polygon.each_point_hull()})
    pieces = []
    for start, end in zip(coordinates, coordinates[1:]):
        middle = (start + end) // 2
        cut = db.Box(middle, box.bottom, middle + 1, box.top) if axis == "x" else db.Box(box.left, middle, box.right, middle + 1)
        spans = []
        for piece in (shape & db.Region(cut)).merged().each():
            bounds = piece.bbox()
            spans.append((bounds.bottom, bounds.top) if axis == "x" else (bounds.left, bounds.right))
        if not spans:
            fail("wire breaks between %d and %d" % (start, end))
        span = min(spans, key=lambda low_high: 0 if low_high[0] <= centre <= low_high[1]
                   else min(abs(centre - low_high[0]), abs(centre - low_high[1])))
        pieces.append((start, end, span[1] - span[0]))
    return pieces


def measure(layout, top, spec, label, array_box, driver_box):
    axis = spec["axis"]
    seed = label_point(layout, top, LAYERS[spec["layer"]], label)
    shape = connected_shape(layout, top, LAYERS[spec["layer"]], seed)
    along = (lambda point: point.x) if axis == "x" else (lambda point: point.y)
    across = (lambda point: point.y) if axis == "x" else (lambda point: point.x)
    pieces = cross_sections(shape, axis, across(seed))

    # orient the wire from the driver end
    box = shape.bbox()
    low, high = (box.left, box.right) if axis == "x" else (box.bottom, box.top)
    driver_centre = along(driver_box.center())
    sign = 1 if abs(driver_centre - low) <= abs(driver_centre - high) else -1

    # find the driver's contact and the far cell's
    points = contacts(layout, top, spec["layer"], shape)
    if len(points) < 3:
        fail("%s: %d contacts on the wire" % (label, len(points)))
    positions = sorted(sign * along(point) for point in points)
    near = positions[0]
    cells = sorted(sign * along(point) for point in points if array_box.contains(point))
    if not cells:
        fail("%s: no contact inside %s" % (label, ARRAY))
    far = cells[-1]

    # use the run's own width where the wire widens at a tab or via
    lengths = {}
    for start, end, width in pieces:
        lengths[width] = lengths.get(width, 0) + end - start
    run_width = max(lengths, key=lengths.get)
    oriented = sorted((min(sign * start, sign * end), max(sign * start, sign * end), min(width, run_width))
                      for start, end, width in pieces)
    return {"label": label, "run_width": run_width, "min_width": min(width for _, _, width in pieces),
            "near": near, "far": far, "ends": (oriented[0][0], oriented[-1][1]), "pieces": oriented,
            "cells": cells, "driver_point": [p for p in points if sign * along(p) == near][0]}


def reference_temperature(models, layers):
    found = set()
    for line in open(models):
        fields = line.split()
        if len(fields) > 2 and fields[0].lower() == ".model" and fields[1] in [MODELS[layer] for layer in layers]:
            match = re.search(r"\btref\s*=\s*([-+0-9.eE]+)", line)
            if not match:
                fail("no tref on the model line of %s in %s" % (fields[1], models))
            found.add(float(match.group(1)))
    if len(found) != 1:
        fail("metal resistor models in %s give reference temperatures %s" % (models, sorted(found)))
    return found.pop()


def resistance_table(ngspice, build, model_lib, reference, widths, layers):
    """Ohms per micron of each drawn width at each corner, and the sheet resistance, by the kit's own
    metal resistor models, so that its width bias and temperature coefficients apply."""
    table = {}
    for corner, (library, temperature) in CORNERS.items():
        lines = ["* metal resistance, %s" % corner, ".lib %s %s" % (model_lib, library)]

        # ngspice ignores the models' tref and would count temperature from 27 C, so the deck sets
        # the models' own reference temperature as the nominal one.
        lines.append(".options tnom=%g" % reference)

        # The model library sets a micron scale, so widths and lengths go in bare microns.
        names = []
        for layer in layers:
            for width in [SHEET_SIDE_UM] + widths[layer]:
                length = SHEET_SIDE_UM if width == SHEET_SIDE_UM else UNIT_LENGTH_UM
                tag = "%s_%d" % (layer, round(width * 1000))
                names.append((tag, layer, width, length))
                lines.append("V%s n%s 0 1" % (tag, tag))
                lines.append("R%s n%s 0 %s w=%g l=%g temp=%g" % (tag, tag, MODELS[layer], width, length, temperature))
        lines += [".control", "op"]
        for tag, _, _, _ in names:
            lines += ["let ohms_%s = v(n%s) / abs(i(V%s))" % (tag, tag, tag), "echo OHMS %s $&ohms_%s" % (tag, tag)]
        lines += [".endc", ".end"]
        deck = os.path.join(build, "metal_%s.cir" % corner)
        with open(deck, "w") as out:
            out.write("\n".join(lines) + "\n")
        run = subprocess.run([ngspice, "-b", deck], cwd=build, capture_output=True, text=True)
        found = {tag: float(ohms) for tag, ohms in re.findall(r"^OHMS (\S+) (\S+)$", run.stdout, re.M)}
        if run.returncode != 0 or len(found) != len(names):
            fail("metal resistance deck for %s did not run (see %s)" % (corner, deck))
        entry = {}
        for tag, layer, width, length in names:
            ohms = found[tag]
            if width == SHEET_SIDE_UM:
                entry.setdefault(layer, {})["sheet"] = ohms
            else:
                entry.setdefault(layer, {})[width] = ohms / length
        table[corner] = entry
        say("%-13s sheet %s" % (corner, ", ".join("%s %.4f ohm/sq" % (layer, entry[layer]["sheet"]) for layer in layers)))
    return table


def elmore(wire, per_micron, wire_ff, device_ff, signal_from):
    """Elmore delay between the driver end and the far cell, in ps.

    Wire capacitance is spread along the whole shape by length. Device load is taken two ways: spread
    evenly over the cells' contacts, and lumped where it sees the whole path resistance (the far cell
    of a word line, the driver end of a bit line), which bounds it."""
    near, far = wire["near"], wire["far"]

    # accumulate resistance from the driver end
    points = sorted({near, far} | {start for start, _, _ in wire["pieces"]} | {wire["ends"][1]})
    resistance = [0.0]
    for start, end in zip(points, points[1:]):
        width = [w for s, e, w in wire["pieces"] if s <= start and end <= e][0]
        inside = max(0, min(end, far) - max(start, near))
        resistance.append(resistance[-1] + inside * per_micron[width])
    path = resistance[points.index(far)]

    def common(position):
        position = min(max(position, points[0]), points[-1])
        for index in range(len(points) - 1):
            if points[index] <= position <= points[index + 1]:
                span = points[index + 1] - points[index]
                fraction = (position - points[index]) / span if span else 0.0
                value = resistance[index] + fraction * (resistance[index + 1] - resistance[index])
                return value if signal_from == "driver" else path - value
        raise ValueError(position)

    # sum the wire pieces exactly, since the path resistance in common is linear inside each
    total_length = wire["ends"][1] - wire["ends"][0]
    wire_term = 0.0
    for start, end in zip(points, points[1:]):
        wire_term += wire_ff * (end - start) / total_length * (common(start) + common(end)) / 2
    spread_term = device_ff * sum(common(cell) for cell in wire["cells"]) / len(wire["cells"])
    lumped_term = device_ff * path
    scale = 1e-3
    return path, {"wire": round(wire_term * scale, 3), "devices_spread": round(spread_term * scale, 3),
                  "devices_lumped": round(lumped_term * scale, 3),
                  "nominal": round((wire_term + spread_term) * scale, 3),
                  "bound": round((wire_term + lumped_term) * scale, 3)}


def main():
    parser = argparse.ArgumentParser(description="Bound the SRAM macro's word-line and bit-line resistance from its layout.")
    parser.add_argument("build", help="build folder for the resistance decks")
    parser.add_argument("--out", required=True, help="JSON file for the results")
    parser.add_argument("--wire-load", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "wire_load.json"),
                        help="wire and device load of each net class")
    args = parser.parse_args()
    start = time.time()

    # check tools and inputs
    ngspice = shutil.which("ngspice")
    if not ngspice:
        fail("ngspice is not on PATH")
    gds = kit_path("libs.ref", "sky130_sram_macros", "gds", MACRO + ".gds")
    model_lib = kit_path("libs.tech", "combined", "sky130.lib.spice")
    resistor_models = kit_path("libs.tech", "combined", "continuous", "models_resistors.spice")
    if not os.path.isfile(args.wire_load):
        fail("wire load not found: " + args.wire_load)
    loads = json.load(open(args.wire_load))["classes"]
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # read the layout
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(MACRO)
    if top is None:
        fail("cell %s not in %s" % (MACRO, gds))
    micron = layout.dbu
    array_box = instance_box(layout, top, ARRAY)
    say("read %s in %.1f s, %s at %s um" % (os.path.basename(gds), time.time() - start, ARRAY,
                                           array_box.to_dtype(micron)))

    # trace each wire from its label
    wires = {}
    for name, spec in NETS.items():
        driver_box = instance_box(layout, top, spec["driver"])
        wires[name] = [measure(layout, top, spec, label, array_box, driver_box) for label in spec["labels"]]
        for wire in wires[name]:
            say("%-5s %-9s %s, run %.3f um wide (narrowest %.3f), driver contact to far cell %.2f um of %.2f um" % (
                name, wire["label"], spec["layer"], wire["run_width"] * micron, wire["min_width"] * micron,
                (wire["far"] - wire["near"]) * micron, (wire["ends"][1] - wire["ends"][0]) * micron))

    # convert to microns for the resistance table
    widths = {}
    for name, spec in NETS.items():
        for wire in wires[name]:
            wire["pieces"] = [(start * micron, end * micron, round(width * micron, 4)) for start, end, width in wire["pieces"]]
            for key in ("near", "far"):
                wire[key] *= micron
            wire["ends"] = tuple(end * micron for end in wire["ends"])
            wire["cells"] = [cell * micron for cell in wire["cells"]]
            widths.setdefault(spec["layer"], set()).update(width for _, _, width in wire["pieces"])
    widths = {layer: sorted(values) for layer, values in widths.items()}
    reference = reference_temperature(resistor_models, sorted(widths))
    say("metal resistor models referred to %g C" % reference)
    table = resistance_table(ngspice, build, model_lib, reference, widths, sorted(widths))

    # add the drawn width at the nominal sheet resistance, without the models' width bias
    drawn = {layer: {"sheet": values["sheet"]} for layer, values in table[NOMINAL].items()}
    for layer in drawn:
        drawn[layer].update({width: drawn[layer]["sheet"] / width for width in widths[layer]})
    table[DRAWN] = drawn

    # compute resistance and Elmore delay at each corner
    results = {}
    for name, spec in NETS.items():
        if name not in loads:
            fail("%s has no class in %s" % (name, args.wire_load))
        load = loads[name]
        devices = load.get("device_ff_at_0v_and_vdd")
        if not devices or "wire_ff" not in load:
            fail("%s: wire or device load missing in %s" % (name, args.wire_load))
        wire_ff = load["wire_ff"]["mean"]
        device_ff = sum(devices["with_drawn_junctions"]) / len(devices["with_drawn_junctions"])
        layer = spec["layer"]
        sheet = table[NOMINAL][layer]["sheet"]

        rows = {}
        for wire in wires[name]:
            squares = sum(max(0.0, min(end, wire["far"]) - max(start, wire["near"])) / width
                          for start, end, width in wire["pieces"])
            figures = {corner: elmore(wire, table[corner][layer], wire_ff, device_ff, spec["signal_from"])
                       for corner in table}
            rows[wire["label"]] = {"squares": squares, "figures": figures, "wire": wire}
        worst = max(rows, key=lambda label: rows[label]["figures"][NOMINAL][0])
        wire = rows[worst]["wire"]
        squares = rows[worst]["squares"]
        results[name] = {
            "layer": layer,
            "ohm_by_label": {label: round(row["figures"][NOMINAL][0], 2) for label, row in rows.items()},
            "worst_label": worst,
            "width_um": {"run": round(wire["run_width"] * micron, 3), "narrowest": round(wire["min_width"] * micron, 3)},
            "driver_contact_um": [round(wire["driver_point"].x * micron, 3), round(wire["driver_point"].y * micron, 3)],
            "length_um": {"driver_to_far_cell": round(wire["far"] - wire["near"], 2),
                          "whole_shape": round(wire["ends"][1] - wire["ends"][0], 2)},
            "squares": round(squares, 1),
            "sheet_ohm_per_square": round(sheet, 4),
            "drawn_ohm": round(sheet * squares, 1),
            "load_ff": {"wire": wire_ff, "devices": round(device_ff, 2)},
            "signal_from": spec["signal_from"],
            "by_corner": {corner: {"ohm": round(path, 1), "elmore_ps": delays}
                          for corner, (path, delays) in rows[worst]["figures"].items()},
        }
        nominal_path, nominal_delays = rows[worst]["figures"][NOMINAL]
        say("%-5s %.0f squares, drawn %.1f ohm, %s %.1f ohm, Elmore %.2f ps (bound %.2f ps)" % (
            name, squares, sheet * squares, NOMINAL, nominal_path, nominal_delays["nominal"], nominal_delays["bound"]))
        for corner in table:
            path, delays = rows[worst]["figures"][corner]
            say("      %-13s %6.1f ohm  Elmore %5.2f ps, bound %5.2f ps" % (corner, path, delays["nominal"], delays["bound"]))

    # add both wires for the far bit
    far_bit = {}
    for corner in table:
        line = results["wl_0"]["by_corner"][corner]["elmore_ps"]
        bit = [results[side]["by_corner"][corner]["elmore_ps"] for side in ("bl_0", "br_0")]
        far_bit[corner] = {"nominal": round(line["nominal"] + max(b["nominal"] for b in bit), 3),
                           "bound": round(line["bound"] + max(b["bound"] for b in bit), 3)}
    say("far bit, word line plus the slower bit line: %s" % ", ".join(
        "%s %.2f ps (bound %.2f)" % (corner, far_bit[corner]["nominal"], far_bit[corner]["bound"]) for corner in table))

    # write results
    summary = {"cell": MACRO, "nominal_corner": NOMINAL, "drawn_width_case": DRAWN,
               "corners": {corner: {"library": library, "temperature_c": temperature}
                           for corner, (library, temperature) in CORNERS.items()},
               "sheet_ohm_per_square": {corner: {layer: round(values["sheet"], 4) for layer, values in entry.items()}
                                        for corner, entry in table.items()},
               "nets": results, "far_bit_elmore_ps": far_bit}
    with open(args.out, "w") as out:
        json.dump(summary, out, indent=1)
    say("wrote %s after %.0f s" % (args.out, time.time() - start))


if __name__ == "__main__":
    main()
