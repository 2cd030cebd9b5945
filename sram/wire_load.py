#!/usr/bin/env python3
"""SRAM macro wire load"""

import argparse
import json
import os
import re
import shutil
import statistics
import subprocess
import sys
import time

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
ARRAY = MACRO + "_replica_bitcell_array"
SUPPLY = re.compile(r"(^|[./])(gnd|vdd|vccd\d*|vssd\d*|VSUBS|SUB|GND|VDD|0)!?$")
POWER = re.compile(r"(^|[./])(vdd|vccd\d*|VDD)!?$")
VDD = 1.8

ARRAY_LEVEL = r"(^|[./]%s_\d+[./])" % ARRAY
CLASSES = {
    "bl_0": (ARRAY_LEVEL + r"bl_0_(\d+)$", ARRAY),
    "br_0": (ARRAY_LEVEL + r"br_0_(\d+)$", ARRAY),
    "bl_1": (ARRAY_LEVEL + r"bl_1_(\d+)$", ARRAY),
    "br_1": (ARRAY_LEVEL + r"br_1_(\d+)$", ARRAY),
    "wl_0": (ARRAY_LEVEL + r"wl_0_(\d+)$", ARRAY),
    "wl_1": (ARRAY_LEVEL + r"wl_1_(\d+)$", ARRAY),
    "rbl_bl_0": (ARRAY_LEVEL + r"rbl_bl_0_(0)$", ARRAY),
    "rbl_bl_1": (ARRAY_LEVEL + r"rbl_bl_1_(1)$", ARRAY),
    "dout0": (r"^dout0\[(\d+)\]$", MACRO),
    "clk0": (r"^(clk)0$", MACRO),
    "clk_buf0": (r"^%s_control_logic_rw_\d+[./](clk_buf)$" % MACRO, MACRO),
    "s_en0": (r"^%s_control_logic_rw_\d+[./](s_en)$" % MACRO, MACRO),
    "p_en_bar0": (r"^%s_control_logic_rw_\d+[./](p_en_bar)$" % MACRO, MACRO),
    "sel0": (r"^%s_bank_\d+[./]%s_port_data_\d+[./]sel_(\d+)$" % (MACRO, MACRO), MACRO),
}

# Magic names an instance after its cell with a count, so port_data_0 is port 0's column block (cell
# port_data) and port_data_0_0 is port 1's. The kit's netlist keeps the same split by subcircuit name.
NETLIST_ROUTES = {
    "s_en0": (["control_logic_rw"], ["s_en"]),
    "p_en_bar0": (["control_logic_rw"], ["p_en_bar"]),
    "sel0": (["bank", "port_data"], ["sel_0", "sel_1"]),
}
EDGES = {"bl_0": 63, "br_0": 63, "bl_1": 63, "br_1": 63, "wl_0": 127, "wl_1": 127}

# Flatten the cell before extracting it. Magic's hierarchical extraction of the 8,192 bit-cell
# instances was still running after ten minutes, and the flat cell extracts in about three.
# ext2sim runs only for its alias file, which ties every label of a net to the name ext2spice prints.
EXTRACT_SCRIPT = """\
load {cell} -dereference
flatten {cell}_flat
load {cell}_flat
select top cell
extract path {out}
extract style ngspice()
extract do capacitance
extract do coupling
extract no resistance
extract no length
extract all
ext2spice format ngspice
ext2spice scale off
ext2spice hierarchy off
ext2spice cthresh 0
ext2spice rthresh infinite
ext2spice -p {out} -o {out}/{cell}_flat.spice
ext2sim alias on
ext2sim labels off
ext2sim rthresh infinite
ext2sim cthresh infinite
ext2sim -p {out} -o {out}/{cell}_flat.sim
quit -noprompt
"""

STARTUP = """\
tech load {tech}
scalegrid 1 2
drc off
snap lambda
path search {layout}
"""


def say(message):
    print("wire_load: " + message, flush=True)


def fail(message):
    print("wire_load: FAIL: " + message, file=sys.stderr, flush=True)
    sys.exit(1)


def kit_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    return os.path.join(root, "sky130A", *parts)


def used_cells(directory, cell, seen):
    path = os.path.join(directory, cell + ".mag")
    if not os.path.isfile(path):
        fail("layout not found: " + path)
    seen.add(cell)
    for line in open(path):
        if line.startswith("use "):
            child = line.split()[1]
            if child not in seen:
                used_cells(directory, child, seen)
    return seen


def number(text):
    scale = {"a": 1e-18, "f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3}
    match = re.match(r"^([-+0-9.eE]+)([afpnum]?)$", text)
    if not match:
        raise ValueError(text)
    return float(match.group(1)) * scale.get(match.group(2), 1.0)


def joined_lines(path):
    """A SPICE file's lines with continuations joined."""
    lines = []
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)
    return lines


def read_spice(path):
    lines = joined_lines(path)
    ground = {}
    coupling = {}
    devices = []
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith("*") or fields[0].startswith("."):
            continue
        if fields[0][0] in "Cc" and len(fields) >= 4:
            first, second, value = fields[1], fields[2], number(fields[3]) * 1e15
            for net, other in ((first, second), (second, first)):
                if SUPPLY.search(net):
                    continue
                if SUPPLY.search(other):
                    ground[net] = ground.get(net, 0.0) + value
                else:
                    coupling[net] = coupling.get(net, 0.0) + value
        elif fields[0][0] in "Xx" and len(fields) >= 6:
            params = dict(f.split("=", 1) for f in fields[6:] if "=" in f)
            devices.append((fields[1:5], fields[5], params))
    return ground, coupling, devices


def read_aliases(path):
    aliases = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "=":
            aliases.setdefault(fields[1], {fields[1]}).add(fields[2])
    return aliases


def read_subckts(path):
    subckts = {}
    current = None
    lines = joined_lines(path)
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith("*"):
            continue
        if fields[0].upper() == ".SUBCKT":
            current = {"ports": fields[2:], "instances": []}
            subckts[fields[1]] = current
        elif fields[0].upper() == ".ENDS":
            current = None
        elif current is not None and fields[0][0] in "Xx":
            names = [field for field in fields[1:] if "=" not in field]
            current["instances"].append((fields[0], names[:-1], names[-1]))
    return subckts


def netlist_nodes(subckts, route, ports):
    """Nodes below the macro's own level, as ngspice names them inside an instance of the macro."""
    level, path = MACRO, []
    for depth, name in enumerate(route):
        if level not in subckts or name not in subckts:
            fail("subcircuit %s or %s missing from the kit netlist" % (level, name))
        found = [instance for instance in subckts[level]["instances"] if instance[2] == name]
        if len(found) != 1:
            fail("%d instances of %s in %s, expected one" % (len(found), name, level))
        instance, nodes, _ = found[0]
        if depth < len(route) - 1:
            path.append(instance.lower())
            level = name
            continue
        if len(nodes) != len(subckts[name]["ports"]):
            fail("instance %s connects %d nodes to %d ports" % (instance, len(nodes), len(subckts[name]["ports"])))
        connected = dict(zip(subckts[name]["ports"], nodes))
        missing = [port for port in ports if port not in connected]
        if missing:
            fail("%s has no port %s" % (name, ", ".join(missing)))
        return [".".join(path + [connected[port].lower()]) for port in ports]


def spread(values):
    return {"mean": round(statistics.mean(values), 3), "min": round(min(values), 3), "max": round(max(values), 3)}


def device_load(ngspice, build, net, devices, geometry):
    """Small-signal capacitance that the devices on one net add, at 0 V and at VDD on the net."""
    lines = ["* device load of " + net, ".lib %s tt" % kit_path("libs.tech", "combined", "sky130.lib.spice")]

    # hold other terminals idle, gates off
    others = {}
    for index, (terminals, model, params) in enumerate(devices):
        names = []
        for position, terminal in enumerate(terminals):
            if terminal == net:
                names.append("target")
                continue
            if SUPPLY.search(terminal):
                level = VDD if POWER.search(terminal) else 0.0
            elif position in (1, 3) and "pfet" in model:
                level = VDD
            else:
                level = 0.0
            names.append(others.setdefault((terminal, level), "n%d" % len(others)))

        # drop junction geometry unless asked, as the kit netlist does
        kept = {key: value for key, value in params.items() if key in ("w", "l", "m", "mult")}
        if geometry:
            kept.update({key: value for key, value in params.items() if key in ("ad", "as", "pd", "ps")})
        lines.append("X%d %s %s %s" % (index, " ".join(names), model,
                                       " ".join("%s=%s" % item for item in sorted(kept.items()))))

    # measure at 1 MHz, net at 0 V and VDD
    for (terminal, level), node in others.items():
        lines.append("V%s %s 0 %g" % (node, node, level))
    lines += ["Vtarget target 0 dc {bias} ac 1", ".param bias=0", ".control",
              "foreach bias 0 %g" % VDD, "  alterparam bias = $bias", "  reset",
              "  ac lin 1 1meg 1meg", "  let load = abs(imag(i(Vtarget))) / (2 * pi * 1e6) * 1e15",
              "  echo LOAD $bias $&load", "end", ".endc", ".end"]
    deck = os.path.join(build, "device_load.cir")
    with open(deck, "w") as out:
        out.write("\n".join(lines) + "\n")
    run = subprocess.run([ngspice, "-b", deck], cwd=build, capture_output=True, text=True)
    found = re.findall(r"^LOAD (\S+) (\S+)", run.stdout, re.M)
    if run.returncode != 0 or len(found) != 2:
        fail("device load deck for %s did not run (see %s)" % (net, deck))
    return [float(value) for _, value in found]


def extract(magic, tech, source, cells, cell_name, build, extracted, start):
    # copy the layout
    layout = os.path.join(build, "layout")
    for folder in (layout, extracted):
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
    for cell in cells:
        shutil.copy(os.path.join(source, cell + ".mag"), layout)

    # run the extraction
    # The startup file replaces the kit's own, because that one searches the kit's layout folder
    # first and Magic then writes its .ext files into the installed kit.
    startup = os.path.join(build, "startup.tcl")
    with open(startup, "w") as out:
        out.write(STARTUP.format(tech=tech, layout=layout))
    script = os.path.join(build, "extract.tcl")
    with open(script, "w") as out:
        out.write(EXTRACT_SCRIPT.format(cell=cell_name, out=extracted))
    say("extracting %s with Magic, C only, log in %s/magic.log" % (cell_name, build))
    with open(os.path.join(build, "magic.log"), "w") as log:
        process = subprocess.Popen([magic, "-dnull", "-noconsole", "-rcfile", startup, script], cwd=extracted,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("Extracting "):
                say("  %.0f s  %s" % (time.time() - start, line.split()[1]))
        process.wait()
    netlist = os.path.join(extracted, cell_name + "_flat.spice")
    aliases_path = os.path.join(extracted, cell_name + "_flat.al")
    if process.returncode != 0 or not os.path.isfile(netlist) or not os.path.isfile(aliases_path):
        fail("Magic did not write %s and its aliases (see %s/magic.log)" % (netlist, build))
    extract_seconds = time.time() - start
    say("extraction took %.0f s" % extract_seconds)
    return extract_seconds


def main():
    parser = argparse.ArgumentParser(description="Extract the wire capacitance of the SRAM macro's long and control nets.")
    parser.add_argument("build", help="build folder for the layout copy, extraction and results")
    parser.add_argument("--cell", default=MACRO, help="cell to extract, the macro or " + ARRAY)
    parser.add_argument("--reuse", action="store_true", help="read the extraction already in the build folder")
    parser.add_argument("--summary", help="also write the class figures, without the per-net rows, to this file")
    args = parser.parse_args()
    start = time.time()

    # check tools and layout
    magic = shutil.which("magic")
    if not magic:
        fail("magic is not on PATH")
    ngspice = shutil.which("ngspice")
    if not ngspice:
        fail("ngspice is not on PATH")
    tech = kit_path("libs.tech", "magic", "sky130A.tech")
    source = kit_path("libs.ref", "sky130_sram_macros", "mag")
    if not os.path.isfile(tech):
        fail("Magic technology file not found: " + tech)
    cells = used_cells(source, args.cell, set())
    say("%s uses %d cells from %s" % (args.cell, len(cells), source))

    # extract or reuse
    build = os.path.abspath(args.build)
    extracted = os.path.join(build, "extract")
    netlist = os.path.join(extracted, args.cell + "_flat.spice")
    aliases_path = os.path.join(extracted, args.cell + "_flat.al")
    if args.reuse:
        if not os.path.isfile(netlist) or not os.path.isfile(aliases_path):
            fail("no earlier extraction of %s in %s" % (args.cell, extracted))
        earlier = os.path.join(build, "wire_load.json")
        extract_seconds = json.load(open(earlier)).get("extraction_seconds") if os.path.isfile(earlier) else None
        say("reading the earlier extraction in " + extracted)
    else:
        extract_seconds = extract(magic, tech, source, cells, args.cell, build, extracted, start)

    # read nets and capacitors
    ground, coupling, devices = read_spice(netlist)
    aliases = read_aliases(aliases_path)
    nets = set(ground) | set(coupling)
    say("%d nets, %d devices" % (len(nets), len(devices)))

    # sort nets into classes
    classes = {name: pattern for name, (pattern, scope) in CLASSES.items() if args.cell == MACRO or scope == ARRAY}
    members = {name: {} for name in classes}
    for net in nets:
        for name, pattern in classes.items():
            for alias in aliases.get(net, {net}):
                match = re.search(pattern, alias)
                if match:
                    members[name][net] = match.group(match.lastindex)
                    break
    empty = [name for name in classes if not members[name]]
    if empty:
        fail("no nets found for " + ", ".join(empty))

    # name the control nets as the kit netlist does
    routed = {name: route for name, route in NETLIST_ROUTES.items() if name in classes}
    nodes = {}
    if routed:
        subckts = read_subckts(kit_path("libs.ref", "sky130_sram_macros", "spice", MACRO + ".spice"))
        for name, (route, ports) in routed.items():
            nodes[name] = netlist_nodes(subckts, route, ports)
            if len(nodes[name]) != len(members[name]):
                fail("%s: %d nets in the layout, %d in the kit netlist" % (name, len(members[name]), len(nodes[name])))

    # sum wire capacitance and device load
    by_net = {}
    for terminals, model, params in devices:
        for terminal in set(terminals):
            by_net.setdefault(terminal, []).append((terminals, model, params))
    results = {}
    for name in classes:
        rows = []
        for net, index in members[name].items():
            rows.append({"net": net, "index": index, "ground_ff": round(ground.get(net, 0.0), 3),
                         "coupling_ff": round(coupling.get(net, 0.0), 3),
                         "wire_ff": round(ground.get(net, 0.0) + coupling.get(net, 0.0), 3),
                         "devices": len(by_net.get(net, []))})
        rows.sort(key=lambda row: int(row["index"]) if row["index"].isdigit() else 0)

        # estimate devices on the median net
        wire = [row["wire_ff"] for row in rows]
        middle = sorted(rows, key=lambda row: row["wire_ff"])[len(rows) // 2]
        zero = device_load(ngspice, build, middle["net"], by_net.get(middle["net"], []), False)
        drawn = device_load(ngspice, build, middle["net"], by_net.get(middle["net"], []), True)
        entry = {"count": len(rows), "wire_ff": spread(wire),
                 "ground_ff": spread([row["ground_ff"] for row in rows]),
                 "coupling_ff": spread([row["coupling_ff"] for row in rows]),
                 "devices_per_net": spread([row["devices"] for row in rows]),
                 "device_ff_at_0v_and_vdd": {"net": middle["net"], "without_junction_area": zero,
                                             "with_drawn_junctions": drawn},
                 "nets": rows}
        if name in nodes:
            entry["netlist_nodes"] = nodes[name]
        if name in EDGES:
            inner = [row["wire_ff"] for row in rows if row["index"] not in ("0", str(EDGES[name]))]
            edge = [row["wire_ff"] for row in rows if row["index"] in ("0", str(EDGES[name]))]
            entry["inner_ff"] = spread(inner)
            entry["edge_ff"] = edge
        results[name] = entry

    # report classes
    say("%-9s %5s %8s %8s %8s %8s  %s" % ("class", "nets", "mean", "min", "max", "coupled", "devices fF (0 V, VDD)"))
    for name, entry in results.items():
        wire = entry["wire_ff"]
        load = entry["device_ff_at_0v_and_vdd"]
        say("%-9s %5d %8.2f %8.2f %8.2f %8.2f  %.1f/%.1f without junctions, %.1f/%.1f drawn" % (
            name, entry["count"], wire["mean"], wire["min"], wire["max"], entry["coupling_ff"]["mean"],
            load["without_junction_area"][0], load["without_junction_area"][1],
            load["with_drawn_junctions"][0], load["with_drawn_junctions"][1]))
        if "netlist_nodes" in entry:
            say("%-9s netlist nodes %s" % ("", " ".join(entry["netlist_nodes"])))
        if "edge_ff" in entry:
            say("%-9s edge lines %s, inner %.2f to %.2f" % (
                "", " ".join("%.2f" % value for value in entry["edge_ff"]),
                entry["inner_ff"]["min"], entry["inner_ff"]["max"]))

    # write results
    summary = {"cell": args.cell, "extraction_seconds": extract_seconds and round(extract_seconds),
               "unit": "fF", "classes": results}
    path = os.path.join(build, "wire_load.json")
    with open(path, "w") as out:
        json.dump(summary, out, indent=1)
    say("wrote %s after %.0f s" % (path, time.time() - start))

    # write the summary
    if args.summary:
        for entry in results.values():
            del entry["nets"]
        with open(args.summary, "w") as out:
            json.dump(summary, out, indent=1)
        say("wrote " + args.summary)


if __name__ == "__main__":
    main()
