#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# base_digest.py    Digest of the placed cells and base layers
# ------------------------------------------------------------------------------

import argparse
import concurrent.futures
import hashlib
import os
import re
import sys
import time
from collections import Counter

import klayout.db

SCRIPT = "eco/base_digest.py"

# ------------------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------------------

# Layers below Metal1 in the kit's KLayout layer table, each with the
# datatypes that end up on a mask: drawing, mask, block, filler and OPC. Pin,
# label, net, boundary, text and nofill datatypes and the marker layers
# (Substrate, Recog, DigiBnd, SRAM, TRANS, EdgeSeal, prBoundary) make no mask.
BASE_LAYERS = [
    ("Activ.drawing",         1,  0),
    ("Activ.mask",            1, 20),
    ("Activ.filler",          1, 22),
    ("Activ.OPC",             1, 26),
    ("Activ.iOPC",            1, 27),
    ("GatPoly.drawing",       5,  0),
    ("GatPoly.filler",        5, 22),
    ("GatPoly.OPC",           5, 26),
    ("GatPoly.iOPC",          5, 27),
    ("Cont.drawing",          6,  0),
    ("Cont.OPC",              6, 26),
    ("nSD.drawing",           7,  0),
    ("nSD.block",             7, 21),
    ("pSD.drawing",          14,  0),
    ("SalBlock.drawing",     28,  0),
    ("NWell.drawing",        31,  0),
    ("nBuLay.drawing",       32,  0),
    ("nBuLay.block",         32, 21),
    ("ThickGateOx.drawing",  44,  0),
    ("PWell.drawing",        46,  0),
    ("PWell.block",          46, 21),
    ("EXTBlock.drawing",    111,  0),
    ("PolyRes.drawing",     128,  0),

    # HBT and high-voltage devices, empty on this chip
    ("BiWind.drawing",        3,  0),
    ("BiWind.OPC",            3, 26),
    ("BasPoly.drawing",      13,  0),
    ("NLDB.drawing",         15,  0),
    ("EmWind.drawing",       33,  0),
    ("EmWind.OPC",           33, 26),
    ("DeepCo.drawing",       35,  0),
    ("PLDB.drawing",         45,  0),
    ("EmPoly.drawing",       55,  0),
    ("EmWind3.drawing",      90,  0),
    ("EmWiHV3.drawing",      91,  0),
    ("RedBuLay.drawing",     92,  0),
    ("ColOpen.drawing",     101,  0),
    ("NLDD.drawing",        112,  0),
    ("PLDD.drawing",        113,  0),
    ("NExt.drawing",        114,  0),
    ("PExt.drawing",        115,  0),
    ("NExtHV.drawing",      116,  0),
    ("PExtHV.drawing",      117,  0),
    ("nBuLayCut.drawing",   131,  0),
    ("ColWind.drawing",     139,  0),
    ("EmWiHV.drawing",      156,  0),
    ("isoNWell.drawing",    257,  0),
]
BASE_BY_NAME = {name: (layer, datatype) for name, layer, datatype in BASE_LAYERS}

KIT_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class CheckError(Exception):
    pass


def kit_layers():
    """Layer/datatype pairs of the kit's layer table, by name"""
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set, the kit's layer table cannot be read")
    path = os.path.join(root, KIT_TABLE)
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the kit's layer table: {error}")
    table = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*([^<]*?)\s*</name>", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        if name and source:
            table[name.group(1)] = (int(source.group(1)), int(source.group(2)))
    if len(table) < 100:
        raise CheckError(f"only {len(table)} layers parsed from the kit's layer table {path}")
    for name, pair in BASE_BY_NAME.items():
        if table.get(name) != pair:
            raise CheckError(f"base layer {name} {pair[0]}/{pair[1]} is not in the kit's layer table")
    return table


# ------------------------------------------------------------------------------
# Instances from the DEF
# ------------------------------------------------------------------------------

PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")


def def_instances(path):
    """Units, instance hash and count per master of a DEF's COMPONENTS"""
    units = None
    declared = None
    lines = []
    masters = Counter()
    names = set()
    entry = ""
    inside = False
    finished = False
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(f"cannot read the DEF: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit():
                        raise CheckError(f"unparsed COMPONENTS line in {path}: {line.strip()}")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                finished = True
                break
            entry += line
            if ";" not in line:
                continue
            fields = entry.split()
            place = PLACEMENT.search(entry)
            if len(fields) < 3 or fields[0] != "-" or not place:
                raise CheckError(f"unparsed or unplaced component in {path}: {' '.join(fields)[:200]}")
            name, master = fields[1], fields[2]
            if name in names:
                raise CheckError(f"component {name} twice in {path}")
            names.add(name)
            masters[master] += 1
            x, y, orient = place.groups()
            lines.append(f"{name} {master} {x} {y} {orient}")
            entry = ""
    if units is None:
        raise CheckError(f"no UNITS DISTANCE MICRONS line before COMPONENTS in {path}")
    if not finished:
        raise CheckError(f"no complete COMPONENTS section in {path}")
    if entry.strip():
        raise CheckError(f"unterminated component at the end of COMPONENTS in {path}")
    if declared != len(lines):
        raise CheckError(f"{path} declares {declared} components and lists {len(lines)}")

    lines.sort()
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode() + b"\n")
    return {"units": units, "count": len(lines), "hash": digest.hexdigest(), "masters": dict(masters)}


# ------------------------------------------------------------------------------
# Base-layer shapes from the GDS
# ------------------------------------------------------------------------------

worker_layout = None


def open_layout(path):
    global worker_layout
    worker_layout = klayout.db.Layout()
    worker_layout.read(path)


def polygon_text(polygon):
    if polygon.is_box():
        box = polygon.bbox()
        return f"{box.left} {box.bottom} {box.right} {box.top}"
    rings = [" ".join(f"{point.x},{point.y}" for point in polygon.each_point_hull())]
    for hole in range(polygon.holes()):
        rings.append(" ".join(f"{point.x},{point.y}" for point in polygon.each_point_hole(hole)))
    return " / ".join(rings)


def layer_digest(name):
    """Merged polygons of one base layer, flattened into the top cell"""
    started = time.time()
    layer, datatype = BASE_BY_NAME[name]
    top = worker_layout.top_cells()[0]
    index = worker_layout.find_layer(layer, datatype)
    lines = []
    if index is not None:
        region = klayout.db.Region(top.begin_shapes_rec(index))
        lines = [polygon_text(polygon) for polygon in region.merged().each()]
    lines.sort()
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode() + b"\n")
    return name, len(lines), digest.hexdigest(), time.time() - started


def gds_layers(path, names, jobs):
    """Top cell, database unit and the digest of each named base layer"""
    if not os.path.isfile(path):
        raise CheckError(f"no GDS {path}")
    table = kit_layers()
    known = set(table.values())

    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckError(f"KLayout cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, expected one")
    top = tops[0]

    # A layer outside the kit's table could be a mask layer of its own
    unknown = []
    sizes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pair = (info.layer, info.datatype)
        if top.bbox_per_layer(index).empty():
            continue
        if pair not in known:
            unknown.append(f"{info.layer}/{info.datatype}")
        sizes[pair] = klayout.db.Region(top.begin_shapes_rec(index)).count()
    if unknown:
        raise CheckError(f"unknown layer in {path}, not in the kit's layer table: {', '.join(unknown)}")

    # Largest layers first, so that the longest merge starts at once
    order = sorted(names, key=lambda name: -sizes.get(BASE_BY_NAME[name], 0))
    results = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs, initializer=open_layout,
                                                initargs=(path,)) as pool:
        for name, count, digest, seconds in pool.map(layer_digest, order):
            results[name] = (count, digest, seconds)
    return {"top": top.name, "dbu": f"{layout.dbu:g}", "layers": results}


# ------------------------------------------------------------------------------
# Digest file
# ------------------------------------------------------------------------------

def write_digest(path, source, instances, shapes):
    text = [
        f"# Base digest of Ocotillo-DFE, generated by {SCRIPT}",
        f"# from {source}.",
        "# Instances are hashed over name, master, place and orientation, and base",
        "# layers over the merged polygons of the top cell in database units.",
        "",
        f"def_units   {instances['units']}",
        f"instances   {instances['count']:<8} {instances['hash']}",
    ]
    width = max(len(master) for master in instances["masters"])
    for master, count in sorted(instances["masters"].items()):
        text.append(f"master      {master:<{width}}  {count}")
    text += ["", f"gds_top     {shapes['top']}", f"gds_dbu     {shapes['dbu']}"]
    for name, layer, datatype in BASE_LAYERS:
        count, digest, _ = shapes["layers"][name]
        text.append(f"layer       {name:<20} {f'{layer}/{datatype}':<7} {count:<9} {digest}")
    temporary = path + ".tmp"
    with open(temporary, "w") as stream:
        stream.write("\n".join(text) + "\n")
    os.replace(temporary, path)


def read_digest(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the digest: {error}")
    digest = {"masters": {}, "layers": {}}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "def_units" and len(words) == 2:
            digest["units"] = int(words[1])
        elif key == "instances" and len(words) == 3:
            digest["count"] = int(words[1])
            digest["hash"] = words[2]
        elif key == "master" and len(words) == 3:
            digest["masters"][words[1]] = int(words[2])
        elif key == "gds_top" and len(words) == 2:
            digest["top"] = words[1]
        elif key == "gds_dbu" and len(words) == 2:
            digest["dbu"] = words[1]
        elif key == "layer" and len(words) == 5:
            name, pair = words[1], words[2]
            if name not in BASE_BY_NAME:
                raise CheckError(f"unknown layer {name} in line {number} of {path}")
            if name in digest["layers"]:
                raise CheckError(f"layer {name} twice in {path}")
            if pair != "{}/{}".format(*BASE_BY_NAME[name]):
                raise CheckError(f"layer {name} is {pair} in line {number} of {path}, "
                                 "{}/{} in the script".format(*BASE_BY_NAME[name]))
            digest["layers"][name] = (int(words[3]), words[4])
        else:
            raise CheckError(f"unparsed line {number} of {path}: {line}")
    for key in ("units", "count", "hash", "top", "dbu"):
        if key not in digest:
            raise CheckError(f"no {key} line in {path}")
    missing = [name for name in BASE_BY_NAME if name not in digest["layers"]]
    if missing:
        raise CheckError(f"base layers missing from {path}: {', '.join(missing)}")
    return digest


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare_instances(digest, found, path):
    """Names of the differing parts"""
    failed = []
    if found["units"] != digest["units"]:
        print(f"FAIL def_units  {found['units']} in {path}, {digest['units']} in the digest")
        failed.append("def_units")
    if found["hash"] == digest["hash"] and found["count"] == digest["count"]:
        print(f"pass instances  {found['count']} instances with their masters, places and orientations")
        return failed

    differing = []
    for master in sorted(set(digest["masters"]) | set(found["masters"])):
        expected = digest["masters"].get(master, 0)
        count = found["masters"].get(master, 0)
        if count != expected:
            differing.append(f"{master} {count} against {expected}")
    if differing:
        shown = "; ".join(differing[:20]) + (f"; and {len(differing) - 20} more" if len(differing) > 20 else "")
        print(f"FAIL instances  {found['count']} instances against {digest['count']}, "
              f"counts differ for {len(differing)} masters: {shown}")
    else:
        print(f"FAIL instances  names, places, orientations or masters differ with equal counts per master "
              f"({found['count']} instances)")
    return failed + ["instances"]


def compare_layers(digest, found, names):
    """Names of the differing parts"""
    failed = []
    if found["top"] != digest["top"]:
        print(f"FAIL gds_top  top cell {found['top']}, {digest['top']} in the digest")
        failed.append("gds_top")
    if found["dbu"] != digest["dbu"]:
        print(f"FAIL gds_dbu  database unit {found['dbu']} um, {digest['dbu']} um in the digest")
        failed.append("gds_dbu")

    # Empty layers that stay empty share one line
    empty = []
    for name in names:
        layer, datatype = BASE_BY_NAME[name]
        count, value, seconds = found["layers"][name]
        expected_count, expected = digest["layers"][name]
        if value == expected and count == expected_count == 0:
            empty.append(name)
        elif value == expected and count == expected_count:
            print(f"pass layer {name} {layer}/{datatype}  {count} polygons ({seconds:.0f} s)")
        else:
            print(f"FAIL layer {name} {layer}/{datatype}  shapes differ, {count} polygons against {expected_count}")
            failed.append(f"layer {name}")
    if empty:
        print(f"pass empty layers  {len(empty)}, without shapes as in the digest")
    return failed


# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Digest of the instances and base layers of a layout")
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("--digest", required=True, help="digest file to write or compare with")
    parser.add_argument("--def", dest="def_file", help="DEF of the database")
    parser.add_argument("--gds", help="GDS of the layout")
    parser.add_argument("--source", help="build named in the digest's header (write)")
    parser.add_argument("--layer", action="append", help="check this base layer alone (repeatable)")
    parser.add_argument("--jobs", type=int, default=4, help="processes for the layers")
    options = parser.parse_args()

    started = time.time()
    names = [name for name, _, _ in BASE_LAYERS]
    if options.layer:
        unknown = [name for name in options.layer if name not in BASE_BY_NAME]
        if unknown:
            raise CheckError(f"unknown layer {', '.join(unknown)}, not a base layer")
        if options.mode == "write":
            raise CheckError("a digest is written with every base layer, --layer is for checks")
        names = options.layer

    if options.mode == "write":
        if not (options.def_file and options.gds and options.source):
            raise CheckError("write takes --def, --gds and --source")
        instances = def_instances(options.def_file)
        shapes = gds_layers(options.gds, names, options.jobs)
        write_digest(options.digest, options.source, instances, shapes)
        print(f"PASS base_digest  wrote {options.digest}: {instances['count']} instances, "
              f"{len(names)} base layers, {time.time() - started:.0f} s")
        return 0

    if not (options.def_file or options.gds):
        raise CheckError("check takes --def, --gds or both")
    digest = read_digest(options.digest)
    failed = []
    parts = []
    if options.def_file:
        failed += compare_instances(digest, def_instances(options.def_file), options.def_file)
        parts.append("instances")
    if options.gds:
        shapes = gds_layers(options.gds, names, options.jobs)
        failed += compare_layers(digest, shapes, names)
        parts.append(f"{len(names)} of {len(BASE_LAYERS)} base layers")
    print(f"note base_digest  {time.time() - started:.0f} s with {options.jobs} processes")
    if failed:
        print(f"FAIL base_digest  differs from {options.digest} in {', '.join(failed)}")
        return 1
    print(f"PASS base_digest  {' and '.join(parts)} match {options.digest}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL base_digest  {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL base_digest  stopped on {type(error).__name__}: {error}")
        sys.exit(1)
