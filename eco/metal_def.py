#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# metal_def.py    DEF wiring for the metal-only routing session
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# Sections that hold statements up to their END line
BLOCK_SECTIONS = {
    "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS",
    "NETS", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES",
    "PROPERTYDEFINITIONS", "BEGINEXT",
}

# Statements of one or a few lines that end with a semicolon
HEADER_STATEMENTS = {
    "VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN",
    "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
    "COMPONENTMASKSHIFT",
}

WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SPECIAL_SHAPES = {"RECT", "POLYGON", "VIA"}
ELEMENT_OPTIONS = {"SHAPE", "MASK", "STYLE"}
NET_OPTIONS = {
    "USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "ORIGINAL": 1,
    "PATTERN": 1, "ESTCAP": 1, "VOLTAGE": 1, "FIXEDBUMP": 0, "SHIELDNET": 1,
    "FREQUENCY": 1,
}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBER = re.compile(r"^-?\d+$")
NAME = re.compile(r"^[A-Za-z_][^\s()*;]*$")


class DefError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def statements(lines, first):
    """Statements of a block section as token lists, up to its END line"""
    tokens = []
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not tokens and words[0] == "END":
            if words[1:] != [first]:
                raise DefError(f"line {number}: '{line.strip()}' inside {first}")
            return
        if not tokens and words[0] != "-":
            raise DefError(f"line {number}: unparsed '{line.strip()[:80]}' in {first}")
        for word in words:
            if word.endswith(";") and word != ";":
                raise DefError(f"line {number}: semicolon joined to '{word}'")
            tokens.append(word)
            if word == ";":
                yield number, tokens
                tokens = []
    raise DefError(f"{first} has no END line")


def read_def(path, keep=("NETS", "SPECIALNETS", "FILLS", "NONDEFAULTRULES"), handler=None):
    """Sections of a DEF: name to its statements, for the sections in keep,
    or each statement given to handler(section, line, tokens) instead.
    Every line must belong to a known statement or section."""
    sections = {}
    with open(path) as text:
        lines = enumerate(text, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "END" and words[1:] == ["DESIGN"]:
                return sections
            if key in HEADER_STATEMENTS:
                while not line.rstrip().endswith(";"):
                    number, line = next(lines, (number, None))
                    if line is None:
                        raise DefError(f"{key} statement has no end")
                continue
            if key in BLOCK_SECTIONS:
                if key in sections:
                    raise DefError(f"line {number}: second {key} section")
                sections[key] = []
                for statement in statements(lines, key):
                    if key not in keep:
                        continue
                    if handler:
                        handler(key, *statement)
                    else:
                        sections[key].append(statement)
                continue
            raise DefError(f"line {number}: unparsed '{line.strip()[:80]}'")
    raise DefError("no END DESIGN line")


def point(tokens, index, previous):
    """A point ( x y [ext] ) with '*' taken from the previous point"""
    if tokens[index] != "(":
        raise DefError(f"point expected at '{tokens[index]}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"point of {len(values)} values")
    coords = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError("'*' in the first point of a path")
            coords.append(previous[axis])
        elif NUMBER.match(value):
            coords.append(int(value))
        else:
            raise DefError(f"bad coordinate '{value}'")
    ext = None
    if len(values) == 3:
        if not NUMBER.match(values[2]):
            raise DefError(f"bad extension '{values[2]}'")
        ext = int(values[2])
    return (coords[0], coords[1], ext), end + 1


def parse_element(tokens, special):
    """One path of a wire: layer, options and its items, with '*' resolved"""
    if not tokens or not NAME.match(tokens[0]):
        raise DefError(f"layer expected in '{' '.join(tokens[:6])}'")
    element = {"layer": tokens[0], "width": None, "options": [], "items": []}
    index = 1
    if special:
        if index >= len(tokens) or not NUMBER.match(tokens[index]):
            raise DefError(f"special path on {tokens[0]} has no width")
        element["width"] = int(tokens[index])
        index += 1
    previous = None
    while index < len(tokens):
        word = tokens[index]
        if word == "+" and index + 2 < len(tokens) and tokens[index + 1] in ELEMENT_OPTIONS:
            element["options"].append((tokens[index + 1], tokens[index + 2]))
            index += 3
        elif word in ("TAPER",):
            element["options"].append((word, None))
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK") and index + 1 < len(tokens):
            if word == "MASK" and previous is not None:
                element["items"].append(("mask", tokens[index + 1]))
            else:
                element["options"].append((word, tokens[index + 1]))
            index += 2
        elif word == "(":
            previous, index = point(tokens, index, previous)
            element["items"].append(("point",) + previous)
        elif word == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise DefError("RECT without four values")
            values = tokens[index + 2:index + 6]
            if not all(NUMBER.match(value) for value in values):
                raise DefError(f"bad RECT {values}")
            element["items"].append(("rect",) + tuple(int(value) for value in values))
            index += 7
        elif word == "VIRTUAL":
            previous, index = point(tokens, index + 1, previous)
            element["items"].append(("virtual",) + previous)
        elif word == "DO" and element["items"] and element["items"][-1][0] == "via":
            # Via array of special wiring: DO n BY m STEP dx dy
            values = tokens[index + 1:index + 7]
            if len(values) != 6 or values[1] != "BY" or values[3] != "STEP":
                raise DefError("bad via array")
            element["items"].append(("array", values[0], values[2], values[4], values[5]))
            index += 7
        elif NAME.match(word):
            if previous is None:
                raise DefError(f"via '{word}' before any point")
            orient = None
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                orient = tokens[index + 1]
                index += 1
            element["items"].append(("via", word, orient))
            index += 1
        else:
            raise DefError(f"unparsed '{word}' in a path on {tokens[0]}")
    if not element["items"]:
        raise DefError(f"path on {tokens[0]} has no points")
    return element


def parse_net(tokens, special):
    """Name, connections, options and wiring of a NETS or SPECIALNETS statement"""
    if tokens[0] != "-" or tokens[-1] != ";" or len(tokens) < 3:
        raise DefError(f"bad net statement '{' '.join(tokens[:6])}'")
    net = {"name": tokens[1], "pins": [], "options": [], "wires": []}
    body = tokens[2:-1]
    index = 0
    while index < len(body) and body[index] == "(":
        end = body.index(")", index)
        net["pins"].append(tuple(body[index + 1:end]))
        index = end + 1
    status = None
    element = None

    def close():
        if element is not None:
            net["wires"].append((status, parse_element(element, special)))

    while index < len(body):
        word = body[index]
        if word == "+":
            if index + 1 >= len(body):
                raise DefError(f"net {net['name']}: '+' at the end")
            key = body[index + 1]
            if element is not None and key in ELEMENT_OPTIONS:
                element.extend(body[index:index + 3])
                index += 3
                continue
            close()
            element = None
            if key in WIRE_STATUS:
                status = key
                index += 2
                if key == "SHIELD":
                    status = f"SHIELD {body[index]}"
                    index += 1
                if special and index + 1 < len(body) and body[index] == "+" and body[index + 1] in SPECIAL_SHAPES:
                    continue
                element = []
                continue
            if special and key in SPECIAL_SHAPES:
                end = index + 2
                while end < len(body) and body[end] != "+":
                    end += 1
                net["wires"].append((status, {"shape": tuple(body[index + 1:end])}))
                index = end
                continue
            if key == "PROPERTY":
                end = index + 2
                while end < len(body) and body[end] != "+":
                    end += 1
                net["options"].append(tuple(body[index + 1:end]))
                index = end
                continue
            if key not in NET_OPTIONS:
                raise DefError(f"net {net['name']}: unknown option '+ {key}'")
            count = NET_OPTIONS[key]
            net["options"].append(tuple(body[index + 1:index + 2 + count]))
            index += 2 + count
        elif word == "NEW" and status is not None:
            close()
            element = []
            index += 1
        elif element is not None:
            element.append(word)
            index += 1
        else:
            raise DefError(f"net {net['name']}: unparsed '{word}'")
    close()
    return net


def nets_of(sections, name, special):
    nets = {}
    for number, tokens in sections.get(name, []):
        try:
            net = parse_net(tokens, special)
        except (DefError, ValueError, IndexError) as error:
            raise DefError(f"line {number}: {error}") from None
        if net["name"] in nets:
            raise DefError(f"line {number}: net {net['name']} appears twice in {name}")
        nets[net["name"]] = net
    return nets


def read_names(path):
    names = []
    with open(path) as text:
        for line in text:
            name = line.strip()
            if name and not name.startswith("#"):
                names.append(name)
    if len(set(names)) != len(names):
        raise DefError(f"{path} names a net twice")
    return names


# ------------------------------------------------------------------------------
# Held nets as special wiring
# ------------------------------------------------------------------------------

def layer_widths(lef_path, dbu):
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer, routing = words[1], False
            elif layer and words[0] == "TYPE":
                routing = words[1] == "ROUTING"
            elif layer and routing and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
                widths.setdefault(layer, round(float(words[1]) * dbu))
            elif layer and words[0] == "END" and words[1:] == [layer]:
                layer = None
    return widths


def rule_widths(sections):
    rules = {}
    for number, tokens in sections.get("NONDEFAULTRULES", []):
        name = tokens[1]
        rules[name] = {}
        for index, word in enumerate(tokens):
            if word == "LAYER" and tokens[index + 2] == "WIDTH":
                rules[name][tokens[index + 1]] = int(tokens[index + 3])
    return rules


def segment(layer, width, first, second):
    """Special path text whose box equals the regular segment's"""
    x1, y1, e1 = first
    x2, y2, e2 = second
    half = width // 2
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if (x1, y1) == (x2, y2):
        return box(layer, x1 - max(e1, e2), y1 - half, x1 + max(e1, e2), y1 + half)
    if x1 != x2 and y1 != y2:
        raise DefError(f"diagonal segment on {layer}")
    return f"{layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )"


def box(layer, x1, y1, x2, y2):
    """Special path text for a rectangle, along its side of even length"""
    xl, xh = sorted((x1, x2))
    yl, yh = sorted((y1, y2))
    if xh == xl or yh == yl:
        raise DefError(f"empty rectangle on {layer}")
    if (xh - xl) % 2 == 0:
        return f"{layer} {xh - xl} ( {(xl + xh) // 2} {yl} 0 ) ( {(xl + xh) // 2} {yh} 0 )"
    if (yh - yl) % 2 == 0:
        return f"{layer} {yh - yl} ( {xl} {(yl + yh) // 2} 0 ) ( {xh} {(yl + yh) // 2} 0 )"
    raise DefError(f"rectangle of two odd sides on {layer}")


def held_paths(net, widths, rules):
    """Special paths of a regular net, one box or via each"""
    paths = []
    rule = dict(option for option in net["options"] if option[0] == "NONDEFAULTRULE").get("NONDEFAULTRULE")
    for status, element in net["wires"]:
        layer = element["layer"]
        options = dict(element["options"])
        if set(options) - {"TAPER", "TAPERRULE"}:
            raise DefError(f"net {net['name']}: path option {sorted(options)} not held")
        if layer not in widths:
            raise DefError(f"net {net['name']}: no width for {layer}")
        width = widths[layer]
        if "TAPERRULE" in options:
            width = rules[options["TAPERRULE"]].get(layer, width)
        elif rule and "TAPER" not in options:
            width = rules[rule].get(layer, width)
        if width % 2:
            raise DefError(f"net {net['name']}: odd width {width} on {layer}")
        last = None
        for item in element["items"]:
            if item[0] == "point":
                if last is not None and last[0] == "point":
                    paths.append(segment(layer, width, last[1:], item[1:]))
                elif last is not None:
                    raise DefError(f"net {net['name']}: path continues after a via")
                last = item
            elif item[0] == "via" and last is not None and last[0] == "point":
                if item[2] is not None:
                    raise DefError(f"net {net['name']}: rotated via {item[1]}")
                paths.append(f"{layer} 0 ( {last[1]} {last[2]} ) {item[1]}")
                last = item
            elif item[0] == "rect" and last is not None and last[0] == "point":
                x, y = last[1], last[2]
                paths.append(box(layer, x + item[1], y + item[2], x + item[3], y + item[4]))
            else:
                raise DefError(f"net {net['name']}: {item[0]} not held")
    return paths


def hold(args):
    names = set(read_names(args.nets))
    with open(args.def_in) as text:
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text.read(4096), re.M)
    if not units:
        raise DefError("no UNITS line in the first lines of the DEF")
    widths = layer_widths(args.lef, int(units.group(1)))
    sections = read_def(args.def_in)
    rules = rule_widths(sections)
    regular = nets_of(sections, "NETS", False)
    special = nets_of(sections, "SPECIALNETS", True)

    missing = sorted(names - set(regular))
    if missing:
        raise DefError(f"changed nets not among the DEF's regular nets: {' '.join(missing[:10])}")

    held = {}
    boxes = {}
    for name, net in regular.items():
        if name in names:
            continue
        paths = held_paths(net, widths, rules)
        held[name] = paths
        boxes[name] = len(paths)

    # Statement text of the held nets, for the new SPECIALNETS section
    blocks = []
    for name, paths in held.items():
        net = regular[name]
        pins = " ".join(f"( {' '.join(pin)} )" for pin in net["pins"])
        use = [option for option in net["options"] if option[0] == "USE"]
        line = f"    - {name} {pins}" + "".join(f" + {' '.join(option)}" for option in use)
        if paths:
            line += "\n      + FIXED " + "\n      NEW ".join(paths)
        blocks.append(line + " ;\n")

    inside = None
    with open(args.def_in) as text, open(args.def_out, "w") as out:
        for line in text:
            words = line.split()
            if inside is None and words[:1] == ["SPECIALNETS"]:
                out.write(f"SPECIALNETS {len(special) + len(held)} ;\n")
                inside = "SPECIALNETS"
                continue
            if inside is None and words[:1] == ["NETS"]:
                out.write(f"NETS {len(names)} ;\n")
                for name in sorted(names):
                    net = regular[name]
                    pins = " ".join(f"( {' '.join(pin)} )" for pin in net["pins"])
                    options = "".join(f" + {' '.join(option)}" for option in net["options"])
                    out.write(f"    - {name} {pins}{options} ;\n")
                inside = "NETS"
                continue
            if inside == "SPECIALNETS" and words[:2] == ["END", "SPECIALNETS"]:
                out.writelines(blocks)
                inside = None
            elif inside == "NETS" and words[:2] == ["END", "NETS"]:
                inside = None
            elif inside == "NETS":
                continue
            out.write(line)

    with open(args.boxes, "w") as out:
        out.write(f"# Generated by eco/metal_def.py hold from {args.def_in}\n")
        for name, count in boxes.items():
            out.write(f"{name} {count}\n")
    print(f"Hold: {len(held)} nets held with {sum(boxes.values())} boxes and vias, "
          f"{len(names)} nets to route")


# ------------------------------------------------------------------------------
# Routed wiring of the changed nets
# ------------------------------------------------------------------------------

def wires(args):
    names = read_names(args.nets)
    sections = read_def(args.def_in)
    regular = nets_of(sections, "NETS", False)
    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/metal_def.py wires from {args.def_in}\n")
        for name in names:
            if name not in regular:
                raise DefError(f"changed net {name} is not in {args.def_in}")
            net = regular[name]
            if not net["wires"]:
                raise DefError(f"changed net {name} has no wiring in {args.def_in}")
            out.write(f"net {name}\n")
            for pin in net["pins"]:
                out.write(f"pin {' '.join(pin)}\n")
            for status, element in net["wires"]:
                options = dict(element["options"])
                if set(options) - {"TAPER"}:
                    raise DefError(f"net {name}: path option {sorted(options)} not spliced")
                out.write(f"path {element['layer']} {status} {int('TAPER' in options)}\n")
                for item in element["items"]:
                    if item[0] == "point":
                        out.write("point " + " ".join(str(value) for value in item[1:] if value is not None) + "\n")
                    elif item[0] == "via" and item[2] is None:
                        out.write(f"via {item[1]}\n")
                    elif item[0] == "rect":
                        out.write("rect " + " ".join(str(value) for value in item[1:]) + "\n")
                    else:
                        raise DefError(f"net {name}: {item[0]} not spliced")
            out.write("end\n")
    print(f"Wires: {len(names)} changed nets written to {args.out}")


def same(args):
    """The changed nets' wiring of two DEFs must agree path for path"""
    names = read_names(args.nets)
    first = nets_of(read_def(args.first), "NETS", False)
    second = nets_of(read_def(args.second), "NETS", False)
    failed = 0
    for name in names:
        paths = [sorted(repr(wire) for wire in nets[name]["wires"]) if name in nets else None
                 for nets in (first, second)]
        if paths[0] is None or paths[0] != paths[1]:
            print(f"FAIL {name}: wiring differs between {args.first} and {args.second}")
            failed += 1
    if failed:
        sys.exit(1)
    print(f"PASS {len(names)} changed nets have the same wiring in both DEFs")


def main():
    parser = argparse.ArgumentParser(description="DEF wiring for the metal-only routing session")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="every net but the changed ones as special wiring")
    command.add_argument("def_in")
    command.add_argument("nets")
    command.add_argument("--lef", required=True)
    command.add_argument("--out", dest="def_out", required=True)
    command.add_argument("--boxes", required=True)
    command = commands.add_parser("wires", help="changed nets' wiring for the splice")
    command.add_argument("def_in")
    command.add_argument("nets")
    command.add_argument("--out", required=True)
    command = commands.add_parser("same", help="changed nets' wiring of two DEFs compared")
    command.add_argument("first")
    command.add_argument("second")
    command.add_argument("nets")
    args = parser.parse_args()
    try:
        {"hold": hold, "wires": wires, "same": same}[args.command](args)
    except (DefError, OSError) as error:
        print(f"FAIL metal_def.py {args.command}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
