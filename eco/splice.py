#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# splice.py    Netlist patch from the 1.0 and the patched netlists
# ------------------------------------------------------------------------------

import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

WIDTH = 256
MASK = (1 << WIDTH) - 1
ROUNDS = int(os.environ.get("SPLICE_ROUNDS", "16"))


def liberty_files():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    files = [f"{flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
             f"{flow}/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
    files += sorted(glob.glob(f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/"
                              "RM_IHPSG13_1P_256x*_c2_bm_bist_slow_1p08V_125C.lib"))
    return files


# ------------------------------------------------------------------------------
# Compare points
# ------------------------------------------------------------------------------

def state_elements(design):
    """Every non-combinational instance by its base name."""
    elements = {}
    for name in design.netlist.instances:
        if not design.combinational(name):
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


def structural_signature(design, net, memo):
    """Cone structure with leaves named by base names, so renamed registers match."""
    if net is None:
        return "open"
    if net.startswith("1'b"):
        return net
    if net in memo:
        return memo[net]
    stack = [net]
    while stack:
        top = stack[-1]
        if top in memo:
            stack.pop()
            continue
        driver = design.driver.get(top)
        if driver is None or driver[0] == "port" or not design.combinational(driver[0]):
            memo[top] = leaf_key(design, top)
            stack.pop()
            continue
        name, pin, _ = driver
        pending = [n for p in design.input_pins(name) for n in design.bit_nets(name, p)
                   if n is not None and not n.startswith("1'b") and n not in memo]
        if pending:
            stack.extend(pending)
            continue
        parts = [design.cell_of(name), pin]
        for input_pin in design.input_pins(name):
            for input_net in design.bit_nets(name, input_pin):
                parts.append((input_pin, structural_signature(design, input_net, memo)))
        memo[top] = hash(tuple(parts))
        stack.pop()
    return memo[net]


def points(design, elements):
    """(element, pin, bit) -> net for every input bit of every state element."""
    result = {}
    for key, name in elements.items():
        for pin in design.input_pins(name):
            for bit, net in enumerate(design.bit_nets(name, pin)):
                result[(key, pin, bit)] = net
    return result


# ------------------------------------------------------------------------------
# Random simulation
# ------------------------------------------------------------------------------

def topological_cells(design):
    order = []
    state = {}
    for start in design.netlist.order:
        if not design.combinational(start) or start in state:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                state[name] = 2
                order.append(name)
                continue
            if state.get(name):
                continue
            state[name] = 1
            stack.append((name, True))
            for pin in design.input_pins(name):
                for net in design.bit_nets(name, pin):
                    driver = design.driver.get(net) if net else None
                    if driver and driver[0] != "port" and design.combinational(driver[0]):
                        if state.get(driver[0]) == 1:
                            raise SystemExit(f"combinational loop through {driver[0]}")
                        if not state.get(driver[0]):
                            stack.append((driver[0], False))
    return order


def simulate(design, order, functions, leaf_values):
    values = {}

    def value(net):
        if net is None:
            return 0
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if net in values:
            return values[net]
        return leaf_values(leaf_key(design, net))

    for name in order:
        cell, pins = design.netlist.instances[name]
        scope = {"ZERO": 0, "ONE": MASK}
        for pin in design.input_pins(name):
            scope[pin] = value(pins[pin][0])
        for pin, code in functions[cell].items():
            if pin in pins:
                values[pins[pin][0]] = eval(code, {}, scope) & MASK
    return value, values


# ------------------------------------------------------------------------------
# Proof of the points that simulation found equal
# ------------------------------------------------------------------------------

def write_miter(path, old, new, pairs):
    """Both cones of every pair over shared leaf inputs, and one output per pair."""
    inputs = {}
    lines = []

    def wire(prefix, net):
        if net is None:
            return "1'b0"
        if net.startswith("1'b"):
            return net
        return f"\\{prefix}.{net} "

    def cone_cells(design, nets):
        cells = []
        seen = set()
        stack = [n for n in nets if n and not n.startswith("1'b")]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            driver = design.driver.get(net)
            if driver is None or driver[0] == "port" or not design.combinational(driver[0]):
                inputs.setdefault(leaf_key(design, net), set()).add((design, net))
                continue
            name = driver[0]
            if name in seen:
                continue
            seen.add(name)
            cells.append(name)
            for pin in design.input_pins(name):
                stack.extend(n for n in design.bit_nets(name, pin) if n and not n.startswith("1'b"))
        return cells

    old_cells = cone_cells(old, [a for a, _ in pairs])
    new_cells = cone_cells(new, [b for _, b in pairs])
    ports = []
    for index, key in enumerate(sorted(inputs, key=repr)):
        port = f"leaf_{index}"
        ports.append(f"input {port}")
        for design, net in inputs[key]:
            prefix = "o" if design is old else "n"
            lines.append(f"  assign {wire(prefix, net)} = {port};")
    for prefix, design, cells in (("o", old, old_cells), ("n", new, new_cells)):
        for name in cells:
            cell, pins = design.netlist.instances[name]
            connections = ", ".join(f".{pin}({wire(prefix, nets[0])})" for pin, nets in pins.items())
            lines.append(f"  {cell} \\{prefix}c.{name}  ({connections});")
    for index, (a, b) in enumerate(pairs):
        ports.append(f"output differ_{index}")
        lines.append(f"  assign differ_{index} = {wire('o', a)} ^ {wire('n', b)};")
    nets = set()
    for line in lines:
        nets.update(re.findall(r"\\[on]\.\S+", line))
    with open(path, "w") as handle:
        handle.write(f"module miter ({', '.join(p.split()[1] for p in ports)});\n")
        for port in ports:
            handle.write(f"  {port};\n")
        for net in sorted(nets):
            handle.write(f"  wire {net} ;\n")
        handle.write("\n".join(lines) + "\nendmodule\n")
    return len(old_cells), len(new_cells)


def unproved_pairs(work, old, new, pairs, libraries):
    """Indices of the pairs that Yosys's equiv_simple cannot prove one by one."""
    modules = []
    for prefix, design, side in (("o", old, 0), ("n", new, 1)):
        inputs = {}
        lines = []
        nets = set()

        def wire(net):
            if net is None:
                return "1'b0"
            if net.startswith("1'b"):
                return net
            nets.add(f"\\{prefix}.{net} ")
            return f"\\{prefix}.{net} "

        cells, leaves = cone(design, [pair[side] for pair in pairs])
        for net in leaves:
            inputs[leaf_key(design, net)] = net
        modules.append((prefix, design, cells, inputs, lines, wire, nets))
    keys = sorted(set(modules[0][3]) | set(modules[1][3]), key=repr)
    path = os.path.join(work, "pairs.v")
    with open(path, "w") as handle:
        for (prefix, design, cells, inputs, lines, wire, nets), module in zip(modules, ("gold", "gate")):
            for index, key in enumerate(keys):
                if key in inputs:
                    lines.append(f"  assign {wire(inputs[key])} = leaf_{index};")
            for name in cells:
                cell, pins = design.netlist.instances[name]
                connections = ", ".join(f".{pin}({wire(nets_[0])})" for pin, nets_ in pins.items())
                lines.append(f"  {cell} \\{prefix}c.{name}  ({connections});")
            for index, pair in enumerate(pairs):
                lines.append(f"  assign pair_{index} = {wire(pair[0 if prefix == 'o' else 1])};")
            ports = [f"leaf_{i}" for i in range(len(keys))] + [f"pair_{i}" for i in range(len(pairs))]
            handle.write(f"module {module} ({', '.join(ports)});\n")
            handle.write("".join(f"  input leaf_{i};\n" for i in range(len(keys))))
            handle.write("".join(f"  output pair_{i};\n" for i in range(len(pairs))))
            handle.write("".join(f"  wire {net};\n" for net in sorted(nets)))
            handle.write("\n".join(lines) + "\nendmodule\n")
    script = os.path.join(work, "pairs.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func {libraries[0]}\n")
        handle.write(f"read_verilog {path}\n")
        handle.write("hierarchy -check\nflatten\nequiv_make gold gate equiv\n")
        handle.write("hierarchy -top equiv\nequiv_simple -undef\nequiv_status\n")
    result = subprocess.run(["yosys", "-s", script], capture_output=True, text=True, check=True)
    return {int(index) for index in re.findall(r"Unproven \$equiv.*?pair_(\d+)", result.stdout)}


def prove(miter, work, libraries):
    """ABC proves every output of the miter constant 0, or the run fails."""
    if "output differ_" not in open(miter).read():
        return "no points UNSATISFIABLE"
    aiger = os.path.join(work, "miter.aig")
    script = os.path.join(work, "miter.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func {libraries[0]}\n")
        handle.write(f"read_verilog {miter}\n")
        handle.write("hierarchy -top miter\nflatten\nopt_clean\n")
        handle.write("techmap\nopt -fast\naigmap\n")
        handle.write(f"write_aiger -zinit {aiger}\n")
    subprocess.run(["yosys", "-q", "-s", script], check=True)
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger {aiger}; strash; iprove"],
                            capture_output=True, text=True, check=True)
    return result.stdout


# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

def cone(design, nets, stop=()):
    """Combinational cells of the fan-in of nets, and the leaf nets where it stops."""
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--netlist", required=True, help="spliced netlist to write")
    parser.add_argument("--patch", required=True, help="patch description to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect-none", action="store_true",
                        help="fail unless the two netlists agree at every compare point")
    args = parser.parse_args()

    libraries = liberty_files()
    cells, sequential = netlist.parse_liberty(libraries)
    functions = netlist.liberty_functions(libraries)
    old = netlist.Design(netlist.Netlist(args.old), cells, sequential)
    new = netlist.Design(netlist.Netlist(args.new), cells, sequential)
    report = []

    old_elements = state_elements(old)
    new_elements = state_elements(new)
    added = sorted(set(new_elements) - set(old_elements))
    removed = sorted(set(old_elements) - set(new_elements))
    if removed:
        raise SystemExit(f"state elements removed by the change are not handled: {removed}")
    for key in sorted(set(old_elements) & set(new_elements)):
        if old.cell_of(old_elements[key]) != new.cell_of(new_elements[key]):
            raise SystemExit(f"{key} changes cell from {old.cell_of(old_elements[key])} "
                             f"to {new.cell_of(new_elements[key])}")

    # Structure first, then random simulation, then a proof of what agrees
    old_points = points(old, {k: v for k, v in old_elements.items()})
    new_points = points(new, {k: new_elements[k] for k in old_elements})
    old_memo = {}
    new_memo = {}
    candidates = [p for p in new_points
                  if structural_signature(old, old_points[p], old_memo)
                  != structural_signature(new, new_points[p], new_memo)]
    report.append(f"compare points {len(new_points)}, structurally different {len(candidates)}")

    old_order = topological_cells(old)
    new_order = topological_cells(new)
    differ = set()
    old_prints = {}
    new_prints = {}
    generator = random.Random(20261226)
    for _ in range(ROUNDS):
        leaf_values = {}

        def leaf_value(key):
            if key not in leaf_values:
                leaf_values[key] = generator.getrandbits(WIDTH)
            return leaf_values[key]

        old_value, old_values = simulate(old, old_order, functions, leaf_value)
        new_value, new_values = simulate(new, new_order, functions, leaf_value)
        for prints, values in ((old_prints, old_values), (new_prints, new_values)):
            for net, value in values.items():
                prints.setdefault(net, []).append(value)
        for point in candidates:
            if old_value(old_points[point]) != new_value(new_points[point]):
                differ.add(point)
    agree = [p for p in candidates if p not in differ]
    report.append(f"different under random simulation ({ROUNDS} x {WIDTH} vectors) {len(differ)}")

    work = tempfile.mkdtemp(prefix="splice_")
    miter = os.path.join(work, "miter.v")
    pairs = [(old_points[p], new_points[p]) for p in agree]
    sizes = write_miter(miter, old, new, pairs)
    verdict = prove(miter, work, libraries)
    report.append(f"proof of the {len(agree)} others over {sizes[0]} and {sizes[1]} cells: "
                  + " ".join(verdict.split()[-6:]))
    if "UNSATISFIABLE" not in verdict:
        raise SystemExit("the points that simulation found equal are not proved equal:\n" + verdict)

    # The changed points and every input of an added element take the new cones
    # A clock or reset pin of an added element takes the net of an existing
    # element that shares it, so the clock and reset trees are not copied
    shared = {}
    for key in sorted(old_elements):
        name = new_elements[key]
        for pin in new.input_pins(name):
            for net in new.bit_nets(name, pin):
                shared.setdefault((pin, net), []).append(old_elements[key])
    spliced = sorted(differ)
    likes = {}
    for key in added:
        name = new_elements[key]
        for pin in new.input_pins(name):
            for bit, net in enumerate(new.bit_nets(name, pin)):
                if (pin, net) in shared:
                    likes[(key, pin, bit)] = shared[(pin, net)]
                spliced.append((key, pin, bit))
    targets = [new.bit_nets(new_elements[key], pin)[bit] for key, pin, bit in spliced
               if (key, pin, bit) not in likes]

    # A net of a new cone that simulation finds equal to a 1.0 net is taken
    # from the 1.0 netlist, and every such pair is proved below
    # Nets that are rarely 0 or rarely 1 can agree by chance, so only
    # nets with a fair share of both values are matched
    def balanced(values):
        ones = sum(bin(v).count("1") for v in values)
        return WIDTH * len(values) // 16 < ones < WIDTH * len(values) * 15 // 16

    by_print = {}
    for net, values in old_prints.items():
        if balanced(values):
            by_print.setdefault(tuple(values), net)
    reused = {}
    for net, values in new_prints.items():
        if net in targets:
            continue
        match = by_print.get(tuple(values))
        if match is not None:
            reused[net] = match
    new_cells, leaves = cone(new, targets, stop=reused)
    used = sorted(n for n in leaves if n in reused)
    pairs = [(reused[n], n) for n in used]
    refuted = unproved_pairs(work, old, new, pairs, libraries) if pairs else set()
    if refuted:
        for index in refuted:
            del reused[pairs[index][1]]
        new_cells, leaves = cone(new, targets, stop=reused)
        used = sorted(n for n in leaves if n in reused)
        pairs = [(reused[n], n) for n in used]
    report.append(f"matched 1.0 nets that failed a proof {len(refuted)}")
    if os.environ.get("SPLICE_DEBUG"):
        for index, pair in enumerate(pairs):
            print("pair", index, pair, old.driver.get(pair[0]), new.driver.get(pair[1]))
    sizes = write_miter(os.path.join(work, "reuse.v"), old, new, pairs)
    verdict = prove(os.path.join(work, "reuse.v"), work, libraries)
    report.append(f"1.0 nets taken into the new cones {len(used)}, proof over {sizes[0]} and "
                  f"{sizes[1]} cells: " + " ".join(verdict.split()[-4:]))
    if "UNSATISFIABLE" not in verdict:
        raise SystemExit("the 1.0 nets taken into the new cones are not proved equal:\n" + verdict)

    def reference(net):
        """A net of the new netlist as the patch names it."""
        if net is None:
            return {"open": True}
        if net.startswith("1'b"):
            return {"const": int(net[-1])}
        if net in reused and net in leaves:
            driver = old.driver.get(reused[net])
            if driver[0] == "port":
                return {"port": driver[1]}
            return {"instance": driver[0], "pin": driver[1], "bit": driver[2]}
        if net in leaves or net not in internal:
            key = leaf_key(new, net)
            if key[0] == "port":
                return {"port": key[1]}
            if key[0] != "leaf":
                raise SystemExit(f"net {net} has no driver")
            _, element, pin, bit = key
            if element in old_elements:
                return {"instance": old_elements[element], "pin": pin, "bit": bit}
            return {"instance": new_elements[element], "pin": pin, "bit": bit, "added": True}
        return {"net": f"eco_{net}"}

    internal = {new.netlist.instances[name][1][pin][0]
                for name in new_cells
                for pin in new.netlist.instances[name][1]
                if cells[new.cell_of(name)].get(pin) == "output"}

    patch = {"cells": [], "connect": [], "added": [], "report": report}
    for name in new_cells:
        cell, pins = new.netlist.instances[name]
        patch["cells"].append({
            "name": f"eco_{name}",
            "master": cell,
            "pins": {pin: reference(nets[0]) if cells[cell].get(pin) != "output"
                     else {"net": f"eco_{nets[0]}"} for pin, nets in pins.items()}})
    for key, pin, bit in spliced:
        net = new.bit_nets(new_elements[key], pin)[bit]
        if (key, pin, bit) in likes:
            entry = {"pin": pin, "bit": bit, "like": likes[(key, pin, bit)]}
        else:
            entry = {"pin": pin, "bit": bit, "net": reference(net)}
        if key in old_elements:
            entry["instance"] = old_elements[key]
            patch["connect"].append(entry)
        else:
            entry["instance"] = new_elements[key]
            patch["connect"].append(entry)
    for key in added:
        name = new_elements[key]
        cell, pins = new.netlist.instances[name]
        outputs = {pin: [f"eco_q_{name}.{pin}[{bit}]" for bit in range(len(nets))]
                   for pin, nets in pins.items() if cells[cell].get(pin) == "output"}
        patch["added"].append({"name": name, "master": cell, "outputs": outputs})

    report.append(f"spliced points {len(spliced)}: "
                  + ", ".join(f"{k}/{p}" + (f"[{b}]" if b else "") for k, p, b in spliced))
    report.append(f"added state elements {len(added)}: {', '.join(added)}")
    report.append(f"cells copied from the patched netlist {len(new_cells)}")

    if args.expect_none:
        verdict = "PASS" if not spliced else "FAIL"
        report.append(f"{verdict} the netlists differ at {len(spliced)} compare points")
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("\n".join(report))
        sys.exit(0 if not spliced else 1)

    write_spliced(args.netlist, old, new, patch, cells)
    with open(args.patch, "w") as handle:
        json.dump(patch, handle, indent=1)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


# ------------------------------------------------------------------------------
# Spliced netlist
# ------------------------------------------------------------------------------

def write_spliced(path, old, new, patch, cells):
    """The 1.0 netlist with the patch applied and its dead gates swept."""
    instances = {name: (cell, {pin: list(nets) for pin, nets in pins.items()})
                 for name, (cell, pins) in old.netlist.instances.items()}
    order = list(old.netlist.order)

    def net_of(reference):
        if "const" in reference:
            return f"1'b{reference['const']}"
        if "open" in reference:
            return None
        if "port" in reference:
            return reference["port"]
        if "net" in reference:
            return reference["net"]
        if reference.get("added"):
            return f"eco_q_{reference['instance']}.{reference['pin']}[{reference['bit']}]"
        nets = instances[reference["instance"]][1][reference["pin"]]
        return nets[len(nets) - 1 - reference["bit"]]

    for entry in patch["added"]:
        pins = {pin: list(reversed(nets)) for pin, nets in entry["outputs"].items()}
        instances[entry["name"]] = (entry["master"], pins)
        order.append(entry["name"])
    for entry in patch["cells"]:
        instances[entry["name"]] = (entry["master"], {pin: [net_of(ref)] for pin, ref in entry["pins"].items()})
        order.append(entry["name"])
    released = set()
    for entry in patch["connect"]:
        cell, pins = instances[entry["instance"]]
        nets = pins.setdefault(entry["pin"], [None])
        width = len(nets)
        index = width - 1 - entry["bit"]
        if entry["instance"] in old.netlist.instances:
            released.add(nets[index])
        if "like" in entry:
            like = old.netlist.instances[entry["like"][0]][1][entry["pin"]]
            nets[index] = like[len(like) - 1 - entry["bit"]]
        else:
            nets[index] = net_of(entry["net"])

    # Gates left without loads are swept, from the released nets backwards
    loads = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if net is None or net.startswith("1'b"):
                    continue
                if cells[cell].get(pin) == "output":
                    drivers[net] = name
                else:
                    loads.setdefault(net, set()).add(name)
    swept = []
    stack = [n for n in released if n]
    while stack:
        net = stack.pop()
        if loads.get(net) or net in old.netlist.ports:
            continue
        name = drivers.get(net)
        if name is None or name not in instances or not old.combinational(name):
            continue
        cell, pins = instances.pop(name)
        swept.append(name)
        for pin, nets in pins.items():
            if cells[cell].get(pin) == "output":
                continue
            for input_net in nets:
                if input_net in loads:
                    loads[input_net].discard(name)
                    stack.append(input_net)
    patch["swept"] = sorted(swept)
    patch["report"].append(f"1.0 cells swept from the netlist {len(swept)}")

    def text(net):
        if net is None:
            return ""
        if net.startswith("1'b") or net in old.netlist.ports:
            return net
        return f"\\{net} "

    with open(path, "w") as handle:
        handle.write("// Generated by eco/splice.py: the 1.0 netlist with the patched cones\n")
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
        nets = set()
        for cell, pins in instances.values():
            for pin_nets in pins.values():
                nets.update(n for n in pin_nets if n and not n.startswith("1'b"))
        for net in sorted(nets):
            if net not in old.netlist.ports:
                handle.write(f"  wire {text(net)};\n")
        for name in order:
            if name not in instances:
                continue
            cell, pins = instances[name]
            connections = []
            for pin, pin_nets in pins.items():
                if len(pin_nets) == 1:
                    connections.append(f".{pin}({text(pin_nets[0])})")
                else:
                    connections.append(f".{pin}({{ {', '.join(text(n) for n in pin_nets)} }})")
            handle.write(f"  {cell} {text(name)} (\n    " + ",\n    ".join(connections) + "\n  );\n")
        handle.write("endmodule\n")


if __name__ == "__main__":
    main()
