# ------------------------------------------------------------------------------
# fill.py    Activ, GatPoly and Metal1-5 density fill
# ------------------------------------------------------------------------------

import json
import os
import time

import pya

# Variables from klayout -rd: input, output, keepout (optional, "x0 y0 x1 y1" um)

started = time.time()
threads = 4


def log(message):
    print(f"[fill {time.time() - started:6.1f} s] {message}", flush=True)


# KLayout exits with status 0 on SystemExit with a message, so the message is
# printed first and the exit takes a number.
def stop(message):
    print(f"ERROR {message}", flush=True)
    raise SystemExit(1)


# ------------------------------------------------------------------------------
# Kit rules
# ------------------------------------------------------------------------------

# Same merge as the kit's density deck: defaults first, process values on top
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech/klayout")
with open(f"{kit}/tech/drc/rule_decks/sg13g2_tech_default.json") as handle:
    rules = json.load(handle)["drc_rules"]
with open(f"{kit}/python/sg13g2_pycell_lib/sg13g2_tech_mod.json") as handle:
    rules.update(json.load(handle)["drc_rules"])

# Feature distances (um) from a fill shape
feol_space = {
    (1, 0):   max(rules["AFil_c1"], rules["GFil_d"]),
    (5, 0):   max(rules["AFil_c"], rules["GFil_d"]),
    (6, 0):   max(rules["AFil_c"], rules["GFil_d"]),
    (7, 21):  rules["GFil_d"],
    (14, 0):  rules["GFil_d"],
    (28, 0):  rules["GFil_d"],
    (31, 0):  max(rules["AFil_d"], rules["GFil_e"]),
    (32, 0):  max(rules["AFil_d"], rules["GFil_e"]),
    (26, 0):  max(rules["AFil_e"], rules["GFil_f"]),
    (46, 21): rules["AFil_i"],
    (1, 22):  rules["AFil_b"],
    (5, 22):  rules["GFil_c"],
}
cell_space = max(feol_space.values())
seal_space = rules["Seal_b"]
metal_space = rules["MFil_c"]
metal_trans_space = rules["MFil_d"]
keepout_space = 1.0
ring_space = 1.0

# Fill shapes. GatPoly covers Activ with the GFil.j end cap on every side.
# Metal fill width and space are MFil_a1 and MFil_b of the kit's rule values
# (2.0 and 0.6 um). The SG13G2 Layout Rules (section 5.18) and the kit's extra
# deck allow 1.0 and 0.42 um, so the fill meets both.
activ_size = 3.6
gatpoly_size = 4.0
gatpoly_cap = (gatpoly_size - activ_size) / 2
feol_gap = max(rules["GFil_c"], rules["AFil_b"] - 2 * gatpoly_cap)
feol_pitch = 5.0
metal_gap = rules["MFil_b"]
metal_min = rules["MFil_a1"]
metal_max = rules["MFil_a2"]
assert gatpoly_cap >= 0.18 and gatpoly_size <= rules["GFil_a"] and activ_size >= rules["AFil_a1"]
assert gatpoly_size + feol_gap <= feol_pitch

# Density limits
limits = {
    "Activ":   (rules["AFil_g"], rules["AFil_g1"], rules["AFil_g2"], rules["AFil_g3"]),
    "GatPoly": (rules["GFil_g"], 1.0, 0.0, 1.0),
}
limits["Metal1"] = (rules["M1_j"], rules["M1_k"], rules["MFil_h"], rules["MFil_k"])
for name in ("Metal2", "Metal3", "Metal4", "Metal5"):
    limits[name] = (rules["Mn_j"], rules["Mn_k"], rules["MFil_h"], rules["MFil_k"])
window_size = rules["MFil_h_w"]
assert rules["AFil_g_w"] == window_size

# ------------------------------------------------------------------------------
# Metal layers and passes
# ------------------------------------------------------------------------------

# Routing direction of each layer
metals = [
    ("Metal1", 8,  "horizontal"),
    ("Metal2", 10, "vertical"),
    ("Metal3", 30, "horizontal"),
    ("Metal4", 50, "vertical"),
    ("Metal5", 67, "horizontal"),
]

# Channels between wires are filled whole and then cut by slots one fill
# space wide. Pieces are no longer than the slot pitch less one space.
slot_pitch = 5.0
assert slot_pitch - metal_gap <= metal_max

# Open areas take squares at 46 %, and the channel fill takes what is left
open_square = 3.0
open_pitch = 4.4

# A tile stops taking fill once its metal coverage reaches this
metal_target = 0.40

trans_layer = (26, 0)
seal_layer = (39, 0)
device_free = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133, 63, 189}

# ------------------------------------------------------------------------------
# Layout, frame and keep-out
# ------------------------------------------------------------------------------

layout = pya.Layout()
layout.read(input)
dbu = layout.dbu
grid = round(0.005 / dbu)
tops = layout.top_cells()
if len(tops) != 1:
    stop(f"expected one top cell, found {len(tops)}")
top = tops[0]


def units(value):
    result = round(value / dbu)
    assert result % grid == 0, f"{value} um is off the 5 nm grid"
    return result


def shapes(layer, datatype, cell=top):
    return pya.Region(cell.begin_shapes_rec(layout.layer(layer, datatype)))


seal = shapes(*seal_layer).merged()
frame = seal.holes()
if frame.is_empty():
    stop("no seal ring (EdgeSeal 39/0) found, fill needs the sealed layout")

# No-fill markers on every layer plus the keep-out box from the outline
keep = pya.Region()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype == 23 or (info.layer, info.datatype) == (160, 0):
        keep += pya.Region(top.begin_shapes_rec(layer_index))
if "keepout" in globals() and keepout:
    x0, y0, x1, y1 = (float(value) for value in keepout.split())
    keep.insert(pya.DBox(x0, y0, x1, y1).to_itype(dbu))
keep.merge()
log(f"read {input}, frame {frame.bbox().to_dtype(dbu)}, keep-out {keep.bbox().to_dtype(dbu)}")

# ------------------------------------------------------------------------------
# FEOL obstacles
# ------------------------------------------------------------------------------

# Cells with devices are blocked by their outline, since rows, macros and pads
# leave no useful room inside. The seal ring is the exception and is taken by
# its drawn shapes.
device_cells = set()
frame_cells = set()
for cell in layout.each_cell():
    for layer_index in layout.layer_indexes():
        if cell.bbox_per_layer(layer_index).empty():
            continue
        info = layout.get_info(layer_index)
        if (info.layer, info.datatype) == seal_layer:
            frame_cells.add(cell.cell_index())
        if info.layer not in device_free:
            device_cells.add(cell.cell_index())

outlines = pya.Region()
frame_instances = []
for instance in top.each_inst():
    index = instance.cell_index
    if index in frame_cells:
        frame_instances.append(instance)
    elif index in device_cells:
        outlines.insert(instance.bbox())
outlines.merge()

# The corner cells take no metal fill. Their metal runs at 45 degrees, and
# the sized spacing of the fill came within 0.42 um of it (M3Fil.c to M5Fil.c).
ring_cells = ("sg13g2_Corner",)
ring_block = pya.Region()
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith(ring_cells):
        ring_block.insert(instance.bbox())
ring_block = ring_block.merged().sized(units(ring_space))

feol_block = outlines.sized(units(cell_space))
for (layer, datatype), space in feol_space.items():
    drawn = pya.Region(top.shapes(layout.layer(layer, datatype)))
    for instance in frame_instances:
        drawn += shapes(layer, datatype, instance.cell).transformed(instance.cplx_trans)
    feol_block += drawn.sized(units(space))
feol_block += keep.sized(units(keepout_space))
feol_block.merge()
log(f"{outlines.count()} cell outline groups, {outlines.area() * dbu * dbu / 1e6:.2f} mm2")

# ------------------------------------------------------------------------------
# Centre lattices
# ------------------------------------------------------------------------------

# Every pass has its own lattice of 2 x 2 dbu centre marks, held as one array
# instance so the tiles pull only their own share. The tiling inputs are made
# once the lattice layout is complete, because an edit breaks open iterators.
lattice = pya.Layout()
lattice.dbu = dbu
lattice_top = lattice.create_cell("lattice")
area = top.bbox()


def add_lattice(pitch_x, pitch_y, offset_x, offset_y):
    layer_index = lattice.layer(len(lattice.layer_indexes()), 0)
    mark = lattice.create_cell(f"mark{layer_index}")
    mark.shapes(layer_index).insert(pya.Box(-1, -1, 1, 1))
    x0 = offset_x + -(-(area.left - offset_x) // pitch_x) * pitch_x
    y0 = offset_y + -(-(area.bottom - offset_y) // pitch_y) * pitch_y
    columns = (area.right - x0) // pitch_x + 1
    rows = (area.top - y0) // pitch_y + 1
    lattice_top.insert(pya.CellInstArray(mark.cell_index(), pya.Trans(pya.Vector(x0, y0)),
                                         pya.Vector(pitch_x, 0), pya.Vector(0, pitch_y), columns, rows))
    return layer_index


# ------------------------------------------------------------------------------
# Tiled fill
# ------------------------------------------------------------------------------

processor = pya.TilingProcessor()
processor.dbu = dbu
processor.threads = threads
processor.tile_size(200, 200)
processor.tile_border(4, 4)
processor.frame = top.dbbox()
processor.input("trans", top.begin_shapes_rec(layout.layer(*trans_layer)))
processor.input("keep", keep)

bodies = {}
coverage = {}
script = []
lattice_inputs = []


def channel(name):
    region = pya.Region()
    processor.output(name, region)
    return region


def place(tag, free, passes, half_gap, need=None):
    # Footprints are fill shapes grown by half the fill space, so footprints
    # that merely touch keep the space. A pass takes the marks whose footprint
    # fits the eroded free region and drops those overlapping earlier passes.
    lines = [f"var {tag}placed = Region.new(); {tag}placed.merged_semantics = false;"]
    smallest = min((width + 2 * half_gap, height + 2 * half_gap) for width, height, *_ in passes)
    lines.append(f"var {tag}core = {free}.sized({-(smallest[0] // 2)}, {-(smallest[1] // 2)}, 2);")
    eroded = {smallest: f"{tag}core"}
    for number, (width, height, pitch_x, pitch_y, offset_x, offset_y) in enumerate(passes):
        foot_x, foot_y = width + 2 * half_gap, height + 2 * half_gap
        go = f"{need} > 0" if need else "true"
        if (foot_x, foot_y) not in eroded:
            eroded[(foot_x, foot_y)] = f"{tag}e{len(eroded)}"
            shrink_x, shrink_y = (foot_x - smallest[0]) // 2, (foot_y - smallest[1]) // 2
            lines.append(f"var {eroded[(foot_x, foot_y)]} = {go} ?"
                         f" {tag}core.sized({-shrink_x}, {-shrink_y}, 2) : Region.new();")
        marks = f"{tag}c{number}"
        lattice_inputs.append((marks, add_lattice(pitch_x, pitch_y, offset_x, offset_y)))
        lines.append(
            f"var {tag}f{number} = {go} ? ({marks} & {eroded[(foot_x, foot_y)]}).with_area(4, 5, false)"
            f" : Region.new(); {tag}f{number}.merged_semantics = false;"
            f" {tag}f{number} = {tag}f{number}.sized({foot_x // 2 - 1}, {foot_y // 2 - 1}, 2);"
            f" {tag}f{number}.merged_semantics = false;"
            f" {tag}f{number} = {tag}f{number}.not_overlapping({tag}placed);"
            f" {tag}placed = {tag}placed + {tag}f{number}; {tag}placed.merged_semantics = false;")
        if need:
            lines.append(f"{need} = {need} - {tag}f{number}.count * {width * height};")
    return lines


# Activ and GatPoly: one footprint, four lattice phases
half = units(feol_gap / 2)
gate = units(gatpoly_size)
phases = [(0, 0), (feol_pitch / 2, 0), (0, feol_pitch / 2), (feol_pitch / 2, feol_pitch / 2)]
feol_free = frame.sized(-units(seal_space) + half) - feol_block.sized(-half)
processor.input("ffree", feol_free)
for layer, datatype, tag in [(1, 0, "ad"), (1, 20, "am"), (1, 22, "af"), (5, 0, "gd"), (5, 22, "gf")]:
    processor.input(tag, top.begin_shapes_rec(layout.layer(layer, datatype)))
passes = [(gate, gate, units(feol_pitch), units(feol_pitch), units(x), units(y)) for x, y in phases]
script += place("fe", "(ffree & _tile)", passes, half)
cap = half + units(gatpoly_cap)
script.append(f"var gbody = feplaced.sized({-half}, {-half}, 2); gbody.merged_semantics = false;"
              f" var abody = feplaced.sized({-cap}, {-cap}, 2); abody.merged_semantics = false;"
              " _output(Activ_body, abody); _output(GatPoly_body, gbody);"
              " _output(Activ_cover, ((ad + am + af).merged & _tile) + abody);"
              " _output(GatPoly_cover, ((gd + gf).merged & _tile) + gbody);")
for name in ("Activ", "GatPoly"):
    bodies[name] = channel(f"{name}_body")
    coverage[name] = channel(f"{name}_cover")

# Metals: open squares first, then channel fill, until the tile reaches the
# target coverage
half = units(metal_gap / 2)
core = units(metal_min / 2)
metal_frame = frame.sized(half)
processor.input("mframe", metal_frame)
processor.input("ring", ring_block)

# Slots across and along each direction over the whole die, in two phases.
# The processor takes the regions by reference, so they are kept in a dict.
slot_phases = [0, units(slot_pitch / 2)]
slots = {}
for phase in slot_phases:
    slots[f"vslots{phase}"] = pya.Region()
    slots[f"hslots{phase}"] = pya.Region()
    for position in range(area.left // units(slot_pitch), area.right // units(slot_pitch) + 2):
        centre = position * units(slot_pitch) + phase
        slots[f"vslots{phase}"].insert(pya.Box(centre - half, area.bottom, centre + half, area.top))
    for position in range(area.bottom // units(slot_pitch), area.top // units(slot_pitch) + 2):
        centre = position * units(slot_pitch) + phase
        slots[f"hslots{phase}"].insert(pya.Box(area.left, centre - half, area.right, centre + half))
for name, region in slots.items():
    processor.input(name, region)

for name, layer, direction in metals:
    tag = name.lower()
    for datatype, suffix in [(0, "d"), (2, "p"), (22, "f"), (24, "s")]:
        processor.input(f"{tag}{suffix}", top.begin_shapes_rec(layout.layer(layer, datatype)))
    free = (f"(mframe & _tile) - {tag}d.sized({units(metal_space) - half}, {units(metal_space) - half}, 2)"
            f" - {tag}p.sized({units(metal_space) - half}, {units(metal_space) - half}, 2)"
            f" - {tag}f.sized({units(metal_gap) - half}, {units(metal_gap) - half}, 2)"
            f" - {tag}s.sized({units(metal_space) - half}, {units(metal_space) - half}, 2)"
            f" - trans.sized({units(metal_trans_space) - half}, {units(metal_trans_space) - half}, 2)"
            f" - keep.sized({units(keepout_space) - half}, {units(keepout_space) - half}, 2)"
            f" - ring")
    script.append(f"var {tag}base = (({tag}d + {tag}f).merged - {tag}s) & _tile;"
                  f" var {tag}need = {metal_target} * (mframe & _tile).area - {tag}base.area;"
                  f" var {tag}free = {tag}need > 0 ? {free} : Region.new();")
    passes = [(units(open_square), units(open_square), units(open_pitch), units(open_pitch), 0, 0)]
    script += place(tag, f"{tag}free", passes, half, f"{tag}need")

    # Channel fill, twice with the slots shifted by half a pitch. Wide pieces
    # are also cut across. Opening by the minimum width drops slivers. A piece
    # that still breaks the width or space rule (two halves left by an opened
    # neck) is dropped whole.
    wide = "with_bbox_width" if direction == "vertical" else "with_bbox_height"
    script.append(f"var {tag}taken = {tag}placed; var {tag}pieces = Region.new();")
    for phase in slot_phases:
        along, across = f"hslots{phase}", f"vslots{phase}"
        if direction == "horizontal":
            along, across = across, along
        script.append(
            f"var {tag}cut = {tag}need > 0 ?"
            f" ({tag}free - {tag}taken).sized({-half}, {-half}, 2) - {along} : Region.new();"
            f" var {tag}wide = {tag}cut.{wide}({units(metal_max) + 1}, nil, false);"
            f" {tag}cut = ({tag}cut - {tag}wide) + ({tag}wide - {across});"
            f" var {tag}new = {tag}cut.sized({-core}, {-core}, 2).sized({core}, {core}, 2) & {tag}cut;"
            f" {tag}new = {tag}new.not_interacting({tag}new.width_check({units(metal_min)}).edges)"
            f".not_interacting({tag}new.space_check({units(metal_gap)}).edges);"
            f" {tag}need = {tag}need - {tag}new.area; {tag}pieces = {tag}pieces + {tag}new;"
            f" {tag}taken = {tag}taken + {tag}new.sized({half}, {half}, 2); {tag}taken.merged_semantics = false;")
    script.append(f"var {tag}body = {tag}placed.sized({-half}, {-half}, 2); {tag}body.merged_semantics = false;"
                  f" {tag}body = {tag}body + {tag}pieces; {tag}body.merged_semantics = false;"
                  f" _output({name}_body, {tag}body); _output({name}_cover, {tag}base + {tag}body);")
    bodies[name] = channel(f"{name}_body")
    coverage[name] = channel(f"{name}_cover")

for name, layer_index in lattice_inputs:
    processor.input(name, lattice_top.begin_shapes_rec(layer_index))
processor.queue("\n".join(script))
log(f"tiling with {threads} threads")
processor.execute("fill")
log("tiles done")

# ------------------------------------------------------------------------------
# Fill cell
# ------------------------------------------------------------------------------

fill_name = f"{top.name}_fill"
suffix = 0
while layout.has_cell(fill_name):
    suffix += 1
    fill_name = f"{top.name}_fill{suffix}"
fill_cell = layout.create_cell(fill_name)
top.insert(pya.CellInstArray(fill_cell.cell_index(), pya.Trans()))
targets = {"Activ": (1, 22), "GatPoly": (5, 22)}
targets.update({name: (layer, 22) for name, layer, _ in metals})
for name, region in bodies.items():
    region.merged_semantics = False
    fill_cell.shapes(layout.layer(*targets[name])).insert(region)
    log(f"{name:8s} {region.count():8d} fill shapes, {region.area() * dbu * dbu / 1e6:7.3f} mm2")

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

failures = []

# Chip area as the density deck takes it: prBoundary, EdgeSeal boundary, extent
chip = shapes(189, 0)
if chip.is_empty():
    chip = shapes(39, 4)
if chip.is_empty():
    chip = pya.Region(top.bbox())
chip_box = chip.bbox()
chip_area = chip.area()
window = units(window_size)
step = window // 2


def origins(low, size):
    count = max(1 + (size - window) // step, 1)
    result = [low + index * step for index in range(count)]
    if size > window + (count - 1) * step:
        result.append(low + size - window)
    return result


xs = origins(chip_box.left, chip_box.width())
ys = origins(chip_box.bottom, chip_box.height())


def window_ratios(region):
    # Pieces are merged per tile and clipped to it, so their areas add up
    # exactly. Windows are summed from half-window pixels on each grid phase.
    ratios = []
    cache = {}
    for x in xs:
        for y in ys:
            phase = ((x - chip_box.left) % step, (y - chip_box.bottom) % step)
            if phase not in cache:
                origin = pya.Point(chip_box.left + phase[0], chip_box.bottom + phase[1])
                columns = (chip_box.right - origin.x) // step
                rows = (chip_box.top - origin.y) // step
                cache[phase] = (origin, region.rasterize(origin, pya.Vector(step, step), pya.Vector(step, step),
                                                         columns, rows))
            origin, pixels = cache[phase]
            column, row = (x - origin.x) // step, (y - origin.y) // step
            covered = sum(pixels[row + j][column + i] for i in range(2) for j in range(2))
            ratios.append((covered / (window * window), x, y))
    return ratios


print()
print(f"{'layer':10s} {'global':>8s} {'limits':>13s} {'window min':>11s} {'window max':>11s} {'limits':>13s}")
for name, region in coverage.items():
    region.merged_semantics = False
    low, high, window_low, window_high = limits[name]
    ratio = region.area() / chip_area
    windows = window_ratios(region)
    least = min(windows)
    most = max(windows)
    print(f"{name:10s} {100 * ratio:7.2f}% {100 * low:5.1f}-{100 * high:5.1f}% "
          f"{100 * least[0]:10.2f}% {100 * most[0]:10.2f}% {100 * window_low:5.1f}-{100 * window_high:5.1f}%")
    if not low <= ratio <= high:
        failures.append(f"{name} global density {100 * ratio:.2f}% outside {100 * low:.1f}-{100 * high:.1f}%")
    for value, x, y in windows:
        if not window_low <= value <= window_high:
            failures.append(f"{name} window at ({x * dbu:.0f}, {y * dbu:.0f}) um has {100 * value:.2f}%")
print()

# No fill of any origin in the keep-out, none of ours outside the frame or grid
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 22:
        continue
    for box in keep.each():
        inside = pya.Region(top.begin_shapes_rec_overlapping(layer_index, box.bbox())) & pya.Region(box)
        if not inside.is_empty():
            failures.append(f"{info.layer}/{info.datatype} fill inside the keep-out at {inside.bbox().to_dtype(dbu)}")
for name, region in bodies.items():
    outside = region - frame
    if not outside.is_empty():
        failures.append(f"{name} fill outside the seal ring at {outside.bbox().to_dtype(dbu)}")
    if not region.grid_check(grid, grid).is_empty():
        failures.append(f"{name} fill off the 5 nm grid")

# Metal fill width and space, own and inherited
for name, layer, _ in metals:
    fill = shapes(layer, 22)
    narrow = fill.width_check(units(metal_min))
    if not narrow.is_empty():
        failures.append(f"{name} fill under {metal_min} um wide at {narrow.bbox().to_dtype(dbu)}")
    close = fill.space_check(units(metal_gap))
    if not close.is_empty():
        failures.append(f"{name} fill under {metal_gap} um apart at {close.bbox().to_dtype(dbu)}")

layout.write(output)
log(f"wrote {output}")
for failure in failures:
    print(f"ERROR {failure}")
raise SystemExit(1 if failures else 0)
