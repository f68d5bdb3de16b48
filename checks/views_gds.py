# ------------------------------------------------------------------------------
# views_gds.py    GDS view read back with KLayout
# ------------------------------------------------------------------------------

import re
import sys

import klayout.db


def fail(text):
    print(f"FAIL gds  {text}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: views_gds.py gds_file map_file die_size_um top_cell")
gds_file, map_file, die_text, top_name = sys.argv[1:5]
try:
    die_size = float(die_text)
except ValueError:
    fail(f"die size '{die_text}' is not a number")

# ------------------------------------------------------------------------------
# Routing layers from the stream map
# ------------------------------------------------------------------------------

# Metal layers take their NET purpose, cut layers their VIA purpose
routing_layers = {}
try:
    with open(map_file) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 4 or line.startswith("#"):
                continue
            name, purposes, layer, datatype = words
            purposes = purposes.split(",")
            if re.fullmatch(r"(Top)?Metal\d", name) and "NET" in purposes:
                routing_layers[name] = (int(layer), int(datatype))
            elif re.fullmatch(r"(Top)?Via\d", name) and "VIA" in purposes:
                routing_layers[name] = (int(layer), int(datatype))
except OSError as error:
    fail(f"cannot read the stream map: {error}")
if not routing_layers:
    fail(f"no metal or via layer in {map_file}")

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

layout = klayout.db.Layout()
try:
    layout.read(gds_file)
except Exception as error:
    fail(f"KLayout cannot read {gds_file}: {error}")

top_cells = layout.top_cells()
if [cell.name for cell in top_cells] != [top_name]:
    fail(f"top cells {', '.join(cell.name for cell in top_cells) or 'none'}, expected {top_name} alone")
top = top_cells[0]

box = top.dbbox()
if box.left > 0 or box.bottom > 0 or box.right < die_size or box.top < die_size:
    fail(f"bounding box ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um does not cover the "
         f"{die_size:g} um die")
extent = "equal to the die" if (box.left, box.bottom, box.right, box.top) == (0, 0, die_size, die_size) \
    else f"{box.width():g} x {box.height():g} um around the {die_size:g} um die"

# Shapes are counted in each cell once, without placements
empty = []
shape_counts = {}
for name, (layer, datatype) in routing_layers.items():
    index = layout.find_layer(layer, datatype)
    count = 0 if index is None else sum(cell.shapes(index).size() for cell in layout.each_cell())
    shape_counts[name] = count
    if count == 0:
        empty.append(f"{name} {layer}/{datatype}")
if empty:
    fail(f"no shapes on {', '.join(empty)}")

print(f"PASS gds  one top cell {top_name}, bounding box ({box.left:g}, {box.bottom:g}) to "
      f"({box.right:g}, {box.top:g}) um, {extent}, {layout.cells()} cells")
print("note gds  shapes by layer: " + ", ".join(f"{name} {count}" for name, count in sorted(shape_counts.items())))
