#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# metal_map.py    Functional change mapped onto the 1.1 spare cells
# ------------------------------------------------------------------------------

import argparse
import json
import os
import random
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from splice import liberty_files, topological_cells  # noqa: E402

WIDTH = 256
MASK = (1 << WIDTH) - 1
ROUNDS = int(os.environ.get("METAL_ROUNDS", "16"))
SEED = 20261227

# Elements that only the scan netlist holds
SCAN_ONLY = [re.compile(p) for p in (r"scan_lockup_\d+_\d+$", r"spare_\d+_flop$")]

# Clock gates that the flow cloned for fanout pair with their original
COPY = re.compile(r"(.*)_copy_\d+$")

# Pins compared in functional mode: clock pins follow the tree (ideal in the
# comparison), and the scan data and enable pins are held by scan_en = 0
SKIPPED_PINS = {"CLK", "A_CLK", "B_CLK", "SCD", "SCE"}
HELD = {("port", "scan_en"): 0}

# Spare masters by the generic gate that each one implements
SPARE_OF = {
    "$_NOT_":  ("sg13g2_inv_2",   {"A": "A"}, "Y"),
    "$_BUF_":  ("sg13g2_buf_4",   {"A": "A"}, "X"),
    "$_NAND_": ("sg13g2_nand2_1", {"A": "A", "B": "B"}, "Y"),
    "$_NOR_":  ("sg13g2_nor2_1",  {"A": "A", "B": "B"}, "Y"),
    "$_AND_":  ("sg13g2_and2_1",  {"A": "A", "B": "B"}, "X"),
    "$_OR_":   ("sg13g2_or2_1",   {"A": "A", "B": "B"}, "X"),
    "$_XOR_":  ("sg13g2_xor2_1",  {"A": "A", "B": "B"}, "X"),
    "$_MUX_":  ("sg13g2_mux2_1",  {"A": "A0", "B": "A1", "S": "S"}, "X"),
    "$_AOI3_": ("sg13g2_a21oi_1", {"A": "A1", "B": "A2", "C": "B1"}, "Y"),
    "$_OAI3_": ("sg13g2_o21ai_1", {"A": "A1", "B": "A2", "C": "B1"}, "Y"),
}
# Other spares that give the same function with an input on two pins. A
# gate takes the nearest free spare among its own type and these.
ALTERNATIVES = {
    "$_NOT_":  [("sg13g2_nand2_1", {"A": ["A", "B"]}, "Y"), ("sg13g2_nor2_1", {"A": ["A", "B"]}, "Y")],
    "$_BUF_":  [("sg13g2_and2_1", {"A": ["A", "B"]}, "X"), ("sg13g2_or2_1", {"A": ["A", "B"]}, "X")],
    "$_NAND_": [("sg13g2_o21ai_1", {"A": ["A1", "A2"], "B": ["B1"]}, "Y")],
    "$_NOR_":  [("sg13g2_a21oi_1", {"A": ["A1", "A2"], "B": ["B1"]}, "Y")],
    "$_AND_":  [("sg13g2_mux2_1", {"A": ["A0", "S"], "B": ["A1"]}, "X")],
    "$_OR_":   [("sg13g2_mux2_1", {"A": ["A0"], "B": ["A1", "S"]}, "X")],
}


def implementations(kind):
    master, pins, output = SPARE_OF[kind]
    return [(master, {pin: [name] for pin, name in pins.items()}, output)] + ALTERNATIVES.get(kind, [])


ABC_GATES = "AND,NAND,OR,NOR,XOR,MUX,AOI3,OAI3"
MAX_LOADS = 8


# ------------------------------------------------------------------------------
# Compare points in functional mode
# ------------------------------------------------------------------------------

def state_elements(design):
    elements = {}
    for name in design.netlist.instances:
        if design.combinational(name) or not design.netlist.instances[name][1]:
            continue
        cell = design.cell_of(name)
        if cell.startswith("sg13g2_IOPad"):
            continue
        key = netlist.base_name(name)
        if key in elements:
            raise SystemExit(f"two state elements share the base name {key}")
        elements[key] = name
    return elements


def leaf_key(design, net):
    driver = design.driver.get(net)
    if driver is None:
        return ("undriven", net)
    name, pin, bit = driver
    if name == "port":
        return ("port", pin)
    return ("leaf", netlist.base_name(name), pin, bit)


def compare_points(old, new, old_elements, new_elements, partner):
    """(element, pin, bit) -> (old net, new net) for the pins both cells have."""
    result = {}
    for key in sorted(partner):
        old_name, new_name = old_elements[key], new_elements[partner[key]]
        old_pins = set(old.input_pins(old_name))
        for pin in new.input_pins(new_name):
            if pin in SKIPPED_PINS:
                continue
            if pin not in old_pins:
                raise SystemExit(f"{key}: pin {pin} of {new.cell_of(new_name)} missing on "
                                 f"{old.cell_of(old_name)}")
            old_nets = old.bit_nets(old_name, pin)
            new_nets = new.bit_nets(new_name, pin)
            for bit, (a, b) in enumerate(zip(old_nets, new_nets)):
                result[(key, pin, bit)] = (a, b)
    return result


def simulate(design, order, functions, leaf_value):
    values = {}

    def value(net):
        if net is None or net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if net in values:
            return values[net]
        return leaf_value(leaf_key(design, net))

    for name in order:
        cell, pins = design.netlist.instances[name]
        if cell not in functions:
            continue
        scope = {"ZERO": 0, "ONE": MASK}
        for pin in design.input_pins(name):
            scope[pin] = value(pins[pin][0])
        for pin, code in functions[cell].items():
            if pin in pins and pins[pin][0] is not None:
                values[pins[pin][0]] = eval(code, {}, scope) & MASK
    return value, values


def run_simulation(old, new, functions, points):
    """Points that differ, and each net's values over all rounds."""
    old_order = topological_cells(old)
    new_order = topological_cells(new)
    generator = random.Random(SEED)
    differ = set()
    prints = ({}, {})
    for _ in range(ROUNDS):
        leaf_values = {}

        def leaf_value(key):
            if key in HELD:
                return MASK if HELD[key] else 0
            if key not in leaf_values:
                leaf_values[key] = generator.getrandbits(WIDTH)
            return leaf_values[key]

        old_value, old_values = simulate(old, old_order, functions, leaf_value)
        new_value, new_values = simulate(new, new_order, functions, leaf_value)
        for store, values in zip(prints, (old_values, new_values)):
            for net, value in values.items():
                store.setdefault(net, []).append(value)
        for point, (a, b) in points.items():
            if old_value(a) != new_value(b):
                differ.add(point)
    return differ, prints


# ------------------------------------------------------------------------------
# Proof by ABC over both cones, scan_en held at 0
# ------------------------------------------------------------------------------

def cone(design, nets, stop=()):
    cells = []
    seen = set()
    leaves = set()
    stack = [n for n in nets if n and not n.startswith("1'b")]
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        driver = design.driver.get(net)
        if net in stop or driver is None or driver[0] == "port" or not design.combinational(driver[0]):
            leaves.add(net)
            continue
        name = driver[0]
        if name not in seen:
            seen.add(name)
            cells.append(name)
            for pin in design.input_pins(name):
                stack.extend(n for n in design.bit_nets(name, pin) if n and not n.startswith("1'b"))
    return cells, leaves


def write_miter(work, old, new, pairs, label):
    """Both cones of every pair over shared leaves; returns the file and the leaf keys."""
    inputs = {}
    lines = []
    nets = set()

    def wire(prefix, net):
        if net is None:
            return "1'b0"
        if net.startswith("1'b"):
            return net
        text = f"\\{prefix}.{net} "
        nets.add(text)
        return text

    for prefix, design, side in (("o", old, 0), ("n", new, 1)):
        cells, leaves = cone(design, [pair[side] for pair in pairs])
        for net in leaves:
            inputs.setdefault(leaf_key(design, net), []).append(wire(prefix, net))
        for name in cells:
            cell, pins = design.netlist.instances[name]
            connections = ", ".join(f".{pin}({wire(prefix, n[0])})" for pin, n in pins.items())
            lines.append(f"  {cell} \\{prefix}c.{name}  ({connections});")
    ports = []
    keys = sorted(inputs, key=repr)
    for index, key in enumerate(keys):
        source = f"1'b{HELD[key]}" if key in HELD else f"leaf_{index}"
        if key not in HELD:
            ports.append(f"input leaf_{index}")
        for text in inputs[key]:
            lines.append(f"  assign {text} = {source};")
    for index, (a, b) in enumerate(pairs):
        ports.append(f"output differ_{index}")
        lines.append(f"  assign differ_{index} = {wire('o', a)} ^ {wire('n', b)};")
    miter = os.path.join(work, f"{label}.v")
    with open(miter, "w") as handle:
        handle.write(f"module miter ({', '.join(p.split()[1] for p in ports)});\n")
        handle.write("".join(f"  {p};\n" for p in ports))
        handle.write("".join(f"  wire {n};\n" for n in sorted(nets)))
        handle.write("\n".join(lines) + "\nendmodule\n")
    return miter, keys


def prove_points(work, old, new, pairs, libraries, label):
    """ABC's verdict on old == new for every pair, and the index of a refuted pair."""
    if not pairs:
        return "no pairs", None
    miter, _ = write_miter(work, old, new, pairs, label)
    aiger = os.path.join(work, f"{label}.aig")
    names = os.path.join(work, f"{label}.map")
    script = os.path.join(work, f"{label}.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func {libraries[0]}\n")
        handle.write(f"read_verilog {miter}\nhierarchy -top miter\nflatten\nopt_clean\n")
        handle.write(f"techmap\nopt -fast\naigmap\nwrite_aiger -zinit -map {names} {aiger}\n")
    subprocess.run(["yosys", "-q", "-s", script], check=True, capture_output=True)
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger {aiger}; strash; iprove"],
                            capture_output=True, text=True, check=True)
    lines = [line for line in result.stdout.splitlines() if "SATISFIABLE" in line]
    if not lines:
        raise SystemExit(f"ABC gave no verdict on {label}:\n{result.stdout[-1000:]}")
    verdict = " ".join(lines[-1].split())
    if "UNSATISFIABLE" in verdict:
        return verdict, None
    match = re.search(r"output\s*=\s*(\d+)", verdict)
    if not match:
        raise SystemExit(f"ABC refuted {label} without naming an output: {verdict}")
    outputs = {}
    for line in open(names):
        fields = line.split()
        if fields[0] == "output":
            outputs[int(fields[1])] = fields[3]
    name = outputs.get(int(match.group(1)))
    if name is None or not name.startswith("differ_"):
        raise SystemExit(f"ABC output {match.group(1)} of {label} is not a compare point")
    return verdict, int(name.split("_")[1])


def counterexample(work, old, new, old_net, new_net, libraries):
    """Leaf values under which the two nets differ, from Yosys's SAT solver."""
    miter, keys = write_miter(work, old, new, [(old_net, new_net)], "point")
    script = os.path.join(work, "point.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func {libraries[0]}\n")
        handle.write(f"read_verilog {miter}\nhierarchy -top miter\nflatten\nopt_clean\ntechmap\nopt -fast\n")
        handle.write("sat -prove differ_0 0 -show-inputs\n")
    result = subprocess.run(["yosys", "-s", script], capture_output=True, text=True)
    if "SAT proof finished - model found: FAIL!" not in result.stdout:
        return None
    assignment = {}
    for match in re.finditer(r"^\s+\\leaf_(\d+)\s+(\d+)\s", result.stdout, re.M):
        assignment[keys[int(match.group(1))]] = int(match.group(2))
    return assignment


ORDERS = {}


def cell_order(design, nets=None):
    key = (id(design), tuple(nets) if nets else None)
    if key not in ORDERS:
        order = topological_cells(design)
        if nets:
            cells, _ = cone(design, nets)
            inside = set(cells)
            order = [name for name in order if name in inside]
        ORDERS[key] = order
    return ORDERS[key]


def biased_signatures(old, new, functions, assignments, old_net, new_net):
    """Values of every 1.1 net over vectors near counterexamples and at random."""
    old_order = cell_order(old)
    new_order = cell_order(new, [new_net])
    generator = random.Random(SEED)
    rounds = 16
    signatures = {}
    old_value_all = 0
    new_value_all = 0
    for round_index in range(rounds):
        leaf_values = {}
        assignment = assignments[round_index % len(assignments)] if round_index < 12 else {}

        def leaf_value(key):
            if key in HELD:
                return MASK if HELD[key] else 0
            if key not in leaf_values:
                if key in assignment:
                    flips = generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH) & \
                        generator.getrandbits(WIDTH)
                    leaf_values[key] = (MASK if assignment[key] else 0) ^ flips
                else:
                    leaf_values[key] = generator.getrandbits(WIDTH)
            return leaf_values[key]

        old_value, old_values = simulate(old, old_order, functions, leaf_value)
        new_value, _ = simulate(new, new_order, functions, leaf_value)
        shift = round_index * WIDTH
        old_value_all |= old_value(old_net) << shift
        new_value_all |= new_value(new_net) << shift
        for net in old.driver:
            value = old_values[net] if net in old_values else old_value(net)
            signatures[net] = signatures.get(net, 0) | (value << shift)
    signatures["__mask__"] = (1 << (rounds * WIDTH)) - 1
    return old_value_all, new_value_all, signatures


def map_patches(work, patches, libraries):
    """Each patch as old | product or old & !product, mapped to the spare gate set."""
    names = {}

    def wire(net):
        if net not in names:
            names[net] = f"i{len(names)}"
        return names[net]

    # Only the products go through ABC. The 1.1 net joins its product in one
    # final gate next to the register, so its path, often the longer one,
    # gains a single gate.
    body = []
    for index, patch in enumerate(patches):
        product = " & ".join(("" if polarity else "~") + wire(net) for net, polarity in patch["product"])
        if patch["kind"] == "or":
            body.append(f"  assign p{index} = {product};")
        else:
            body.append(f"  assign p{index} = ~({product});")
    ports = list(names.values()) + [f"p{i}" for i in range(len(patches))]
    source = os.path.join(work, "patches.v")
    with open(source, "w") as handle:
        handle.write(f"module patches ({', '.join(ports)});\n")
        handle.write("".join(f"  input {n};\n" for n in names.values()))
        handle.write("".join(f"  output p{i};\n" for i in range(len(patches))))
        handle.write("\n".join(body) + "\nendmodule\n")
    mapped = os.path.join(work, "patches.json")
    script = os.path.join(work, "patches.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog {source}\nhierarchy -top patches\nproc\nopt\ntechmap\nopt -fast\n")
        handle.write(f"abc -g {ABC_GATES}\nopt_clean -purge\nwrite_json {mapped}\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode:
        raise SystemExit("mapping to the spare gate set failed:\n" + result.stderr[-2000:])
    module = json.load(open(mapped))["modules"]["patches"]
    by_name = {v: k for k, v in names.items()}
    bit_net = {}
    for port, info in sorted(module["ports"].items(), key=lambda item: item[1]["direction"] != "input"):
        bit_net.setdefault(info["bits"][0], by_name.get(port, port))
    gates = []
    for name, info in sorted(module["cells"].items()):
        if info["type"] not in SPARE_OF:
            raise SystemExit(f"mapped cell type {info['type']} has no spare")
        pins = {}
        for pin, bits in info["connections"].items():
            bit = bits[0]
            if isinstance(bit, str):
                raise SystemExit(f"mapped gate {name} has a constant input")
            pins[pin] = bit_net.get(bit, f"m{bit}")
        gates.append({"type": info["type"], "pins": pins})
    products = {}
    for port, info in module["ports"].items():
        if info["direction"] == "output":
            bit = info["bits"][0]
            if isinstance(bit, str):
                raise SystemExit(f"product {port} is a constant")
            products[port] = bit_net.get(bit, f"m{bit}")
    outputs = {}
    for index, patch in enumerate(patches):
        kind = "$_OR_" if patch["kind"] == "or" else "$_AND_"
        gates.append({"type": kind, "pins": {"A": patch["old_net"], "B": products[f"p{index}"],
                                             "Y": f"t{index}"}})
        outputs[f"t{index}"] = f"t{index}"
    return gates, outputs


# ------------------------------------------------------------------------------
# Mapping of the new logic onto spare gate types
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

def read_places(def_path):
    places = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    in_components = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = pattern.search(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        raise SystemExit(f"no placed components read from {def_path}")
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = [p for p in points if p is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ------------------------------------------------------------------------------
# Pin access of the spares
# ------------------------------------------------------------------------------

# A spare's output was never connected, so other nets' Metal2 wires may lie
# over it, and those wires are held. A spare is used only if no Metal2 shape
# of another net comes within spacing of its output pin. Its inputs were
# reached by the tie net and are not judged.
VIA_PAD = (0.10, 0.155)
METAL2_SPACING = 0.21
METAL2_HALF_WIDTH = 0.10
BUCKET = 10.0


def lef_pins(lef_path, masters):
    pins = {}
    sizes = {}
    master = pin = None
    layer = None
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1] if words[1] in masters else None
            pin = None
        elif master is None:
            continue
        elif words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1] if words[1] not in ("VDD", "VSS") else None
        elif words[0] == "DIRECTION" and pin and words[1] != "OUTPUT":
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin and layer == "Metal1":
            pins.setdefault(master, {}).setdefault(pin, []).append(tuple(float(w) for w in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == master:
            master = None
    missing = [m for m in masters if m not in pins or m not in sizes]
    if missing:
        raise SystemExit(f"no Metal1 pins in {lef_path} for {missing}")
    return pins, sizes


def transform(rect, origin, orient, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("N",):
        box = (x0, y0, x1, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    else:
        raise SystemExit(f"orientation {orient} is not handled")
    return (origin[0] + box[0], origin[1] + box[1], origin[0] + box[2], origin[1] + box[3])


def blocked_spares(def_path, lef_path, spares):
    """Spare instances with a signal pin that no Via1 can reach, and why."""
    masters = {info[0] for info in spares.values()}
    pins, sizes = lef_pins(lef_path, masters)
    orients = {}
    units = 1000
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    section = None
    shapes = {}
    pin_boxes = {}
    buckets = {}
    net = None
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            continue
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("END COMPONENTS"):
            section = None
            for name, (master, origin, orient) in orients.items():
                for pin, rects in pins[master].items():
                    boxes = [transform(r, origin, orient, sizes[master]) for r in rects]
                    pin_boxes[(name, pin)] = boxes
                    for box in boxes:
                        for bx in range(int(box[0] // BUCKET) - 1, int(box[2] // BUCKET) + 2):
                            for by in range(int(box[1] // BUCKET) - 1, int(box[3] // BUCKET) + 2):
                                buckets.setdefault((bx, by), []).append((name, pin))
            continue
        if line.startswith("NETS") or line.startswith("SPECIALNETS"):
            section = "nets"
            continue
        if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
            section = None
            continue
        if section == "components":
            match = pattern.search(line)
            if match and match.group(1).replace("\\", "") in spares:
                name = match.group(1).replace("\\", "")
                orients[name] = (match.group(2), (int(match.group(3)) / units, int(match.group(4)) / units),
                                 match.group(5))
            continue
        if section != "nets":
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            net = stripped.split()[1].replace("\\", "")
        words = stripped.replace("(", " ( ").replace(")", " ) ").split()
        if "Metal1" not in words and "Metal2" not in words:
            continue
        layer = None
        points = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "+"):
                layer = None
                points = []
            elif word.startswith("Metal") or word.startswith("TopMetal"):
                layer = word
                points = []
            elif word == "(":
                coords = []
                index += 1
                while words[index] != ")":
                    coords.append(words[index])
                    index += 1
                x = points[-1][0] if coords[0] == "*" else int(coords[0]) / units
                y = points[-1][1] if coords[1] == "*" else int(coords[1]) / units
                points.append((x, y))
                if layer == "Metal2" and len(points) >= 2:
                    (ax, ay), (bx, by) = points[-2], points[-1]
                    add_shape(shapes, net, (min(ax, bx) - METAL2_HALF_WIDTH, min(ay, by) - METAL2_HALF_WIDTH,
                                            max(ax, bx) + METAL2_HALF_WIDTH, max(ay, by) + METAL2_HALF_WIDTH))
            elif word == "RECT" and layer == "Metal2" and points:
                numbers = [int(w) / units for w in words[index + 2:index + 6]]
                x, y = points[-1]
                add_shape(shapes, net, (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3]))
                index += 6
            elif (word.startswith("Via1") or word.startswith("Via2")) and points:
                x, y = points[-1]
                add_shape(shapes, net, (x - VIA_PAD[0] - 0.055, y - VIA_PAD[1], x + VIA_PAD[0] + 0.055,
                                        y + VIA_PAD[1]))
            index += 1
    if len(orients) != len(spares):
        raise SystemExit(f"{len(spares) - len(orients)} spares have no placement in {def_path}")

    nets_of = {}
    for (name, pin) in pin_boxes:
        nets_of[(name, pin)] = None
    blocked = {}
    for (name, pin), boxes in pin_boxes.items():
        near = []
        for box in boxes:
            for bx in range(int(box[0] // BUCKET) - 1, int(box[2] // BUCKET) + 2):
                for by in range(int(box[1] // BUCKET) - 1, int(box[3] // BUCKET) + 2):
                    near.extend(shapes.get((bx, by), []))
        # Held Metal2 anywhere over the pin, within spacing, makes the router
        # fall back on off-track or partial access, which failed here
        reachable = not any(owner not in spare_nets(name)
                            and overlaps((box[0] - METAL2_SPACING, box[1] - METAL2_SPACING,
                                          box[2] + METAL2_SPACING, box[3] + METAL2_SPACING), shape)
                            for box in boxes for owner, shape in near)
        if not reachable:
            blocked.setdefault(name, []).append(pin)
    return blocked


def spare_nets(name):
    group = name.split("_")[1]
    return (f"spare_{group}_low", f"spare_{group}_q")


def add_shape(shapes, net, box):
    for bx in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
        for by in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
            shapes.setdefault((bx, by), []).append((net, box))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ------------------------------------------------------------------------------
# Netlist writer
# ------------------------------------------------------------------------------

PHYSICAL = re.compile(r"sg13g2_(decap_\d+|fill_\d+|Filler\d+|Corner)$|bondpad_70x70$")


def logic_netlist(path):
    """A netlist without fill, decap, corner and bond pad cells."""
    result = netlist.Netlist(path)
    for name in [n for n in result.order if PHYSICAL.match(result.instances[n][0])]:
        del result.instances[name]
    result.order = [n for n in result.order if n in result.instances]
    return result


def write_netlist(path, old, instances, order, extra_nets, header):
    def text(net):
        if net is None:
            return ""
        if net.startswith("1'b") or net in old.netlist.ports:
            return net
        return f"\\{net} "

    with open(path, "w") as handle:
        handle.write(header)
        ports = sorted({port.split("[")[0] for port in old.netlist.ports})
        handle.write(f"module {old.netlist.module}({', '.join(ports)});\n")
        widths = {}
        for port, direction in old.netlist.ports.items():
            name = port.split("[")[0]
            bit = int(port.split("[")[1][:-1]) if "[" in port else None
            widths.setdefault(name, [direction, []])[1].append(bit)
        for name, (direction, bits) in sorted(widths.items()):
            if bits == [None]:
                handle.write(f"  {direction} {name};\n")
            else:
                handle.write(f"  {direction} [{max(bits)}:{min(bits)}] {name};\n")
        nets = set(extra_nets)
        for cell, pins in instances.values():
            for pin_nets in pins.values():
                nets.update(n for n in pin_nets if n and not n.startswith("1'b"))
        for net in sorted(nets):
            if net not in old.netlist.ports:
                handle.write(f"  wire {text(net)};\n")
        for name in order:
            cell, pins = instances[name]
            if PHYSICAL.match(cell):
                continue
            connections = []
            for pin, pin_nets in pins.items():
                if len(pin_nets) == 1:
                    connections.append(f".{pin}({text(pin_nets[0])})")
                else:
                    connections.append(f".{pin}({{ {', '.join(text(n) for n in pin_nets)} }})")
            handle.write(f"  {cell} {text(name)} (" + ", ".join(connections) + ");\n")
        handle.write("endmodule\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="1.1 final netlist")
    parser.add_argument("new", help="synthesis of the patched RTL")
    parser.add_argument("--def", dest="def_path", help="1.1 final DEF, for places")
    parser.add_argument("--spares", help="spare list of the 1.1 run")
    parser.add_argument("--netlist", help="spliced netlist to write")
    parser.add_argument("--change", help="connection change to write (JSON)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect-none", action="store_true",
                        help="pass only if the netlists agree at every compare point in functional mode")
    args = parser.parse_args()

    libraries = liberty_files()
    cells, sequential = netlist.parse_liberty(libraries)
    functions = netlist.liberty_functions(libraries)
    old = netlist.Design(logic_netlist(args.old), cells, sequential)
    new = netlist.Design(logic_netlist(args.new), cells, sequential)
    report = []
    work = tempfile.mkdtemp(prefix="metal_")

    def finish(status):
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("\n".join(report))
        sys.exit(status)

    # Elements: every register of the synthesis pairs with one of the netlist
    old_elements = state_elements(old)
    new_elements = state_elements(new)
    partner = {key: key for key in old_elements if key in new_elements}
    for key in old_elements:
        match = COPY.match(key)
        if key not in partner and match and match.group(1) in new_elements:
            partner[key] = match.group(1)
    paired = sorted(partner)
    old_only = sorted(set(old_elements) - set(partner))
    new_only = sorted(set(new_elements) - set(partner.values()))
    scan_only = [k for k in old_only if any(p.match(k) for p in SCAN_ONLY)]
    unexplained = [k for k in old_only if k not in scan_only]
    report.append(f"state elements paired {len(paired)} ({len(paired) - len(set(partner.values()))} "
                  f"clock gate copies), scan-only and unpaired {len(scan_only)} "
                  f"({len([k for k in scan_only if 'lockup' in k])} lockup latches, "
                  f"{len([k for k in scan_only if k.startswith('spare_')])} spare flops)")
    for key in scan_only:
        report.append(f"  unpaired, scan only: {old_elements[key]} ({old.cell_of(old_elements[key])})")
    if unexplained or new_only:
        report.append(f"FAIL unpaired elements: netlist only {unexplained[:20]}, synthesis only {new_only[:20]}")
        finish(1)

    points = compare_points(old, new, old_elements, new_elements, partner)
    report.append(f"compare points {len(points)} (clock, SCD and SCE pins left out, scan_en held at 0)")
    differ, prints = run_simulation(old, new, functions, points)
    report.append(f"points that differ under random simulation ({ROUNDS} x {WIDTH} vectors) {len(differ)}")
    for point in sorted(differ):
        report.append(f"  differs: {point[0]}/{point[1]}" + (f"[{point[2]}]" if point[2] else ""))

    if args.expect_none:
        agree = [points[p] for p in sorted(points) if p not in differ]
        verdict, failing = prove_points(work, old, new, agree, libraries, "all")
        report.append(f"proof of the {len(agree)} other points: {verdict}")
        if failing is not None:
            point = [p for p in sorted(points) if p not in differ][failing]
            report.append(f"  differs (found by proof): {point[0]}/{point[1]}")
        proved = "UNSATISFIABLE" in verdict
        status = "PASS" if not differ and proved else "FAIL"
        report.append(f"{status} the netlists differ at {len(differ)} compare points"
                      + ("" if proved else ", and the others are not proved equal"))
        finish(0 if status == "PASS" else 1)

    if not args.change or not args.netlist or not args.def_path or not args.spares:
        raise SystemExit("--change, --netlist, --def and --spares are needed to map a change")

    # Random simulation misses rare conditions such as a register write to
    # one address in the cycle of an event, so the agreeing points are proved
    # and every point that a proof refutes joins the changed ones
    agree = [p for p in sorted(points) if p not in differ]
    while True:
        verdict, failing = prove_points(work, old, new, [points[p] for p in agree], libraries, "agree")
        if failing is None:
            break
        report.append(f"  differs (found by proof): {agree[failing][0]}/{agree[failing][1]}")
        differ.add(agree.pop(failing))
    report.append(f"proof of the {len(agree)} other points: {verdict}")
    if "UNSATISFIABLE" not in verdict:
        report.append("FAIL the other points are not proved equal")
        finish(1)
    report.append(f"changed points {len(differ)}")

    places = read_places(args.def_path)
    spares = {}
    for line in open(args.spares):
        fields = line.split()
        if len(fields) == 4:
            spares[fields[0]] = (fields[1], (float(fields[2]), float(fields[3])))
    loads = {net: len(pins) for net, pins in old.loads.items()}
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    gates_of_spares = {name: info for name, info in spares.items()
                       if not name.endswith("_flop") and not name.endswith("_tie")}
    blocked = blocked_spares(args.def_path, lef, gates_of_spares)
    report.append(f"spare gates {len(gates_of_spares)}, left out for an output under other nets' "
                  f"Metal2 {len(blocked)}")

    def driver_place(net):
        driver = old.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        return places.get(driver[0])

    # Each changed point as its 1.1 net combined with a product of 1.1 nets:
    # new = old | product where the change adds ones, new = old & !product
    # where it removes them. Vectors around a counterexample make the rare
    # minterms frequent enough to choose the product's nets.
    usable = [net for net in old.driver
              if old.driver[net][0] != "port" and old.combinational(old.driver[net][0])
              and not net.startswith("spare_")] + \
             [net for net in old.driver
              if old.driver[net][0] != "port" and not old.combinational(old.driver[net][0])
              and old.cell_of(old.driver[net][0]).startswith("sg13g2_sdf")]
    def solve(point, assignments, added_loads):
        old_net, new_net = points[point]
        target_place = places.get(old_elements[point[0]])
        old_sig, new_sig, all_sigs = biased_signatures(old, new, functions, assignments, old_net, new_net)
        mask = all_sigs["__mask__"]
        on = new_sig & ~old_sig
        off = old_sig & ~new_sig
        if on and off:
            return None, "the change both sets and clears, which no template covers"
        kind = "or" if on else "and"
        cover, forbidden = (on, ~new_sig & mask) if on else (off, new_sig)
        product = []
        remaining = forbidden
        while remaining:
            best = None
            for net in usable:
                value = all_sigs.get(net)
                if value is None:
                    continue
                for polarity, literal in ((1, value), (0, ~value & mask)):
                    if literal & cover != cover:
                        continue
                    left = bin(literal & remaining).count("1")
                    full = loads.get(net, 0) + added_loads.get(net, 0) + 1 > MAX_LOADS
                    where = driver_place(net)
                    key = (left, full, distance(where, target_place) if where and target_place else 1e9,
                           polarity == 0, net)
                    if best is None or key < best[0]:
                        best = (key, net, polarity, literal)
            if best is None or best[3] & remaining == remaining:
                return None, "no 1.1 net narrows the product further"
            product.append((best[1], best[2]))
            remaining &= best[3]
            if len(product) > 8:
                return None, "the product needs more than 8 nets"
        return {"point": point, "old_net": old_net, "kind": kind, "product": product}, None

    # Products are chosen, mapped and proved; a refuted point gets the
    # counterexample of its proof among its vectors and is chosen again
    examples = {}
    for point in sorted(differ):
        assignment = counterexample(work, old, new, *points[point], libraries)
        if assignment is None:
            report.append(f"FAIL {point}: no counterexample, although the point differs")
            finish(1)
        examples[point] = [assignment]
    solved = {}
    for attempt in range(8):
        added_loads = {}
        patches = []
        for point in sorted(differ):
            if point not in solved:
                patch, problem = solve(point, examples[point], added_loads)
                if patch is None:
                    report.append(f"FAIL {point}: {problem}")
                    finish(1)
                solved[point] = patch
            for net, _ in solved[point]["product"]:
                added_loads[net] = added_loads.get(net, 0) + 1
            patches.append(solved[point])
        gates, outputs = map_patches(work, patches, libraries)
        report.append(f"gates after mapping to the spare set {len(gates)}: "
                      + ", ".join(f"{SPARE_OF[t][0]} {sum(g['type'] == t for g in gates)}"
                                  for t in sorted({g['type'] for g in gates})))

        # Places: each gate at the mean of its sources and sinks, from the
        # registers backwards, then the nearest free spare of its type
        producers = {gate["pins"]["Y"]: index for index, gate in enumerate(gates)}
        sinks = {}
        for index, patch in enumerate(patches):
            sinks.setdefault(f"t{index}", []).append(places.get(old_elements[patch["point"][0]]))
        for index, gate in enumerate(gates):
            for pin, net in gate["pins"].items():
                if pin != "Y":
                    sinks.setdefault(net, []).append(("gate", index))

        def around(index):
            gate = gates[index]
            result = []
            for sink in sinks.get(gate["pins"]["Y"], []):
                if isinstance(sink, tuple) and sink and sink[0] == "gate":
                    result.append(gates[sink[1]].get("place"))
                else:
                    result.append(sink)
            for pin, net in gate["pins"].items():
                if pin == "Y":
                    continue
                if net in producers:
                    result.append(gates[producers[net]].get("place"))
                else:
                    result.append(driver_place(net))
            return centroid(result)

        order = list(range(len(gates)))[::-1]
        for _ in range(4):
            for index in order:
                gates[index]["place"] = around(index)
        free = {name: info for name, info in spares.items() if name not in blocked}

        # The gates that join a 1.1 net to its product go first, the closest
        # pair of gate and spare at a time, each beside its register, so the
        # 1.1 net passes a single gate near its load
        joins = [index for index, gate in enumerate(gates) if gate["pins"]["Y"].startswith("t")]
        wants = {}
        for index in joins:
            gate = gates[index]
            register = places.get(old_elements[patches[int(gate["pins"]["Y"][1:])]["point"][0]])
            wants[index] = centroid([register, register, driver_place(gate["pins"]["A"])])
        while wants:
            best = None
            for index, want in wants.items():
                for name, info in free.items():
                    if info[0] in [m for m, _, _ in implementations(gates[index]["type"])]:
                        key = (distance(info[1], want), index, name)
                        if best is None or key < best:
                            best = key
            if best is None:
                report.append("FAIL no free spare is left for a joining gate")
                finish(1)
            _, index, spare = best
            gates[index]["spare"] = spare
            gates[index]["master"] = free[spare][0]
            gates[index]["place"] = free.pop(spare)[1]
            del wants[index]

        # Then the product gates, from the joins backwards, the closest pair
        # at a time among the gates whose loads are placed, each at the mean
        # of its loads (counted three times) and its sources. A spare gate is
        # weak, so the long wire is better left to the 1.1 driver.
        def ready(index):
            loads_of = sinks.get(gates[index]["pins"]["Y"], [])
            return all("spare" in gates[sink[1]] for sink in loads_of
                       if isinstance(sink, tuple) and sink and sink[0] == "gate")

        def product_want(index):
            gate = gates[index]
            points_near = []
            for sink in sinks.get(gate["pins"]["Y"], []):
                where = gates[sink[1]]["place"] if isinstance(sink, tuple) and sink and sink[0] == "gate" else sink
                points_near += [where, where, where]
            for pin, net in gate["pins"].items():
                if pin != "Y":
                    points_near.append(gates[producers[net]].get("place") if net in producers
                                       else driver_place(net))
            return centroid(points_near)

        while any("spare" not in gate for gate in gates):
            best = None
            for index, gate in enumerate(gates):
                if "spare" in gate or not ready(index):
                    continue
                masters = [m for m, pins, _ in implementations(gate["type"])
                           if all(len(spare_pins) == 1 or gate["pins"][pin] in producers
                                  or loads.get(gate["pins"][pin], 0) + added_loads.get(gate["pins"][pin], 0)
                                  + len(spare_pins) <= MAX_LOADS
                                  for pin, spare_pins in pins.items())]
                want = product_want(index)
                for name, info in free.items():
                    if info[0] in masters:
                        key = (distance(info[1], want), index, name)
                        if best is None or key < best:
                            best = key
            if best is None:
                report.append("FAIL no free spare is left for a product gate")
                finish(1)
            _, index, spare = best
            gates[index]["spare"] = spare
            gates[index]["master"] = free[spare][0]
            gates[index]["place"] = free.pop(spare)[1]

        # Connections
        new_nets = {gate["pins"]["Y"]: f"eco12_{gate['spare']}" for gate in gates}

        def source_of(net):
            if net in new_nets:
                return new_nets[net]
            if net in old.driver:
                return net
            raise SystemExit(f"net {net} of the mapped logic has no source")

        used = []
        tapped = {}
        for gate in gates:
            master, pin_map, output_pin = [i for i in implementations(gate["type"]) if i[0] == gate["master"]][0]
            inputs = {}
            for pin, net in sorted(gate["pins"].items()):
                if pin == "Y":
                    continue
                for spare_pin in pin_map[pin]:
                    inputs[spare_pin] = source_of(net)
                    if not inputs[spare_pin].startswith("eco12_"):
                        tapped[inputs[spare_pin]] = tapped.get(inputs[spare_pin], 0) + 1
            used.append({"instance": gate["spare"], "master": master, "inputs": inputs,
                         "output_pin": output_pin, "output_net": new_nets[gate["pins"]["Y"]],
                         "place": gate["place"], "tie": f"spare_{gate['spare'].split('_')[1]}_low"})
        changed = []
        for index, patch in enumerate(patches):
            key, pin, bit = patch["point"]
            driven = outputs[f"t{index}"]
            changed.append({"instance": old_elements[key], "pin": pin, "bit": bit,
                            "old_net": patch["old_net"], "new_net": source_of(driven)})
            if not source_of(driven).startswith("eco12_"):
                tapped[source_of(driven)] = tapped.get(source_of(driven), 0) + 1
        for entry in changed:
            tapped[entry["old_net"]] = tapped.get(entry["old_net"], 0) - 1
        fanout = {}
        for entry in used:
            fanout[entry["output_net"]] = 0
        for entry in used:
            for net in entry["inputs"].values():
                if net in fanout:
                    fanout[net] += 1
        for entry in changed:
            if entry["new_net"] in fanout:
                fanout[entry["new_net"]] += 1
        over = [f"{net} {loads.get(net, 0) + count}" for net, count in sorted(tapped.items())
                if count > 0 and loads.get(net, 0) + count > MAX_LOADS]
        over += [f"{net} {count}" for net, count in sorted(fanout.items()) if count > MAX_LOADS]
        report.append(f"1.1 nets tapped {len([n for n, c in tapped.items() if c > 0])}, "
                      f"nets over {MAX_LOADS} loads {len(over)}" + (": " + ", ".join(over) if over else ""))

        # Spliced netlist: 1.1 with the spares rewired
        instances = {name: (cell, {pin: list(nets) for pin, nets in pins.items()})
                     for name, (cell, pins) in old.netlist.instances.items()}
        for entry in used:
            cell, pins = instances[entry["instance"]]
            for pin, net in entry["inputs"].items():
                pins[pin] = [net]
            pins[entry["output_pin"]] = [entry["output_net"]]
        for entry in changed:
            cell, pins = instances[entry["instance"]]
            nets = pins[entry["pin"]]
            nets[len(nets) - 1 - entry["bit"]] = entry["new_net"]
        write_netlist(args.netlist, old, instances, old.netlist.order,
                      [e["output_net"] for e in used],
                      "// Generated by eco/metal_map.py: the 1.1 netlist with spare cells rewired\n")

        # The rewired points against the patched synthesis
        spliced = netlist.Design(logic_netlist(args.netlist), cells, sequential)
        spliced_elements = state_elements(spliced)
        pairs = []
        for point in sorted(differ):
            key, pin, bit = point
            pairs.append((spliced.bit_nets(spliced_elements[key], pin)[bit], points[point][1]))
        verdict, failing = prove_points(work, spliced, new, pairs, libraries, "changed")
        report.append(f"proof of the {len(pairs)} rewired points against the patched synthesis "
                      f"(attempt {attempt + 1}): {verdict}")
        if failing is None:
            break
        point = sorted(differ)[failing]
        assignment = counterexample(work, spliced, new, pairs[failing][0], pairs[failing][1], libraries)
        if assignment is None:
            report.append(f"FAIL {point}: the proof refutes it but gives no counterexample")
            finish(1)
        examples[point].append(assignment)
        del solved[point]
        ORDERS.clear()

    for patch in patches:
        point = patch["point"]
        report.append(f"  {point[0]}/{point[1]}: new = old {'|' if patch['kind'] == 'or' else '& !'}("
                      + " & ".join(("" if polarity else "!") + net for net, polarity in patch["product"]) + ")")
    change = {"spares": used, "pins": changed}
    with open(args.change, "w") as handle:
        json.dump(change, handle, indent=1)
    for entry in used:
        report.append(f"  {entry['instance']:<20} {entry['master']:<16} at {entry['place'][0]:8.2f} "
                      f"{entry['place'][1]:8.2f}  {entry['output_net']} <- "
                      + ", ".join(f"{p}={n}" for p, n in sorted(entry["inputs"].items())))
    for entry in changed:
        report.append(f"  {entry['instance']}/{entry['pin']}: {entry['old_net']} -> {entry['new_net']}")
    ok = failing is None and "UNSATISFIABLE" in verdict and not over
    report.append(("PASS" if ok else "FAIL") + f" {len(used)} spares rewired for {len(changed)} changed points")
    finish(0 if ok else 1)


if __name__ == "__main__":
    main()
