# ------------------------------------------------------------------------------
# icarus_sdf.py    Netlist and SDF rewritten for annotation in Icarus
# ------------------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 7:
    sys.exit("usage: icarus_sdf.py NETLIST SDF CORNER WIRE_MIN_NS NETLIST_OUT SDF_OUT")
netlist_in, sdf_in, corner, wire_min, netlist_out, sdf_out = sys.argv[1:]
wire_min = float(wire_min)
if corner not in ("slow", "fast"):
    sys.exit(f"corner {corner}, expected slow or fast")


def escaped_dots(text):
    return re.sub(r"\\\S+", lambda match: match.group(0).replace(".", "|"), text)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Icarus splits SDF paths at every dot, escaped or not, so the flattened names
# take a bar in place of the dot, in the netlist and in the SDF alike. Fill,
# decap and corner cells are dropped, because Icarus finds each SDF instance
# by a linear search of its scope.
with open(netlist_in) as stream:
    netlist = stream.read()
netlist, dropped_cells = re.subn(
    r"^ (sg13g2_(decap|fill)_\w+|sg13g2_Filler\w*|sg13g2_Corner) \S+ \(\);\n", "", netlist, flags=re.M)
netlist = escaped_dots(netlist)
with open(netlist_out, "w") as stream:
    stream.write(netlist)

# ------------------------------------------------------------------------------
# SDF
# ------------------------------------------------------------------------------

with open(sdf_in) as stream:
    sdf = stream.read()

# Icarus takes neither the Liberty operators of the COND arcs nor timing
# checks. Every conditional arc has an unconditional twin, which stays.
sdf, conditions = re.subn(r"\n *\(COND [^\n]*\n *\(IOPATH [^\n]*\)\)", "", sdf)
sdf = re.sub(r"\n  \(TIMINGCHECK\n(?:    [^\n]*\n)*  \)", "", sdf)


# The macros' read arcs are given per bit, which Icarus cannot parse, so the
# slowest bit stands for the whole output bus of each macro
def read_arc(match):
    cell = match.group(0)
    bits = re.findall(r"\(IOPATH A_CLK A_DOUT\[\d+\] (\([\d.:]+\)) (\([\d.:]+\))\)", cell)
    if not bits:
        return ""
    worst = []
    for edge in (0, 1):
        triples = [[float(value) for value in bit[edge].strip("()").split(":")] for bit in bits]
        worst.append("(" + ":".join(f"{max(triple[i] for triple in triples):.4f}" for i in range(3)) + ")")
    head = cell[:cell.index("(DELAY")]
    return (head + "(DELAY\n   (ABSOLUTE\n    (IOPATH A_CLK A_DOUT " + " ".join(worst)
            + ")\n   )\n  )\n )")


sdf = re.sub(r"\(CELL\n  \(CELLTYPE \"RM_IHPSG13[^\n]*\n(?:(?!\n \(CELL\n).)*?\n \)", read_arc, sdf, flags=re.S)
sdf = escaped_dots(sdf)

# Wires
# Icarus spends about 6 ms on each annotated wire of this netlist, so wires
# below the bound are left at zero delay. The chip's ports and bond pads lie
# outside the netlist's own paths, and wires into the macros name a bus bit
# that Icarus cannot find.
kept = 0
dropped = 0
largest_short = 0.0
largest_macro = 0.0


def wire(match):
    global kept, dropped, largest_short, largest_macro
    source, load, delays = match.group(1), match.group(2), match.group(3)
    largest = max(float(value) for value in re.findall(r"[\d.]+", delays))
    if "/" not in source or "/" not in load or "IO_BOND_" in source + load:
        dropped += 1
        return ""
    if re.search(r"u_macro/A_\w+\[\d+\]$", load):
        dropped += 1
        largest_macro = max(largest_macro, largest)
        return ""
    if largest < wire_min:
        dropped += 1
        largest_short = max(largest_short, largest)
        return ""
    kept += 1
    return match.group(0)


sdf = re.sub(r"\n *\(INTERCONNECT (\S+) (\S+) ([^\n]*)\)", wire, sdf)
sdf = re.sub(r"\n \(CELL\n  \(CELLTYPE \"\w+\"\)\n  \(INSTANCE\)\n  \(DELAY\n   \(ABSOLUTE\n   \)\n  \)\n \)", "", sdf)


# Each triple holds the corner's own bound in all three places, so the
# result does not rest on the simulator's choice among them
def corner_value(match):
    values = [value for value in match.groups() if value]
    chosen = match.group(3) if corner == "slow" else match.group(1)
    chosen = chosen or values[-1 if corner == "slow" else 0]
    return f"{chosen}:{chosen}:{chosen}"


sdf = re.sub(r"(?<=[( ])(-?[\d.]*):(-?[\d.]*):(-?[\d.]*)(?=\))", corner_value, sdf)
with open(sdf_out, "w") as stream:
    stream.write(sdf)

print(f"icarus_sdf  {corner}: {dropped_cells} physical cells and {conditions} conditional arcs dropped, "
      f"{kept} wires kept and {dropped} dropped, the longest {largest_short * 1000:.1f} ps below the bound "
      f"and {largest_macro * 1000:.1f} ps into a macro")
