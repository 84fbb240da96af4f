# ----------------------------------------------------------------------------
# chip_gds.py   Seal ring and metal and active fill for the chip GDS
# ----------------------------------------------------------------------------
#
# klayout -n sg13g2 -zz -r flow/chip_gds.py -rd input=MERGED.gds
#   -rd output=FINAL.gds -rd core="X0 Y0 X1 Y1"

import time

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
core = pya.Box(*[round(float(value) / dbu) for value in core.split()])


def um(value):
    return round(value / dbu)


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def flat(number, box=None, datatype=0):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    if box is None:
        return pya.Region(top.begin_shapes_rec(index))
    return pya.Region(top.begin_shapes_rec_overlapping(index, box))


# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

# The kit's ring, drawn flat into the top cell
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
edge_box = 25.0
width = die.width() * dbu - 2 * edge_box
height = die.height() * dbu - 2 * edge_box
ring = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
ring_box = layout.cell(ring).bbox()
instance = top.insert(pya.CellInstArray(ring, pya.Trans(die.left - ring_box.left, die.bottom - ring_box.bottom)))
instance.flatten()
print(f"chip gds: seal ring {width:.1f} x {height:.1f} um", flush=True)

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Fill stays 80 um inside the die edge, clear of the ring, and off every
# pad, corner, pad filler and bond pad
inner = pya.Region(die.enlarged(-um(80.0), -um(80.0)))
pads = pya.Region()
macros = pya.Region()
for child in top.each_inst():
    name = child.cell.name
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pads.insert(child.bbox())
    elif name.startswith("RM_IHPSG13"):
        macros.insert(child.bbox())
pads = pads.sized(um(2.0))
usable = inner - pads

# Four bands outside the core, where the rows leave room for active fill
edge = die.enlarged(-um(80.0), -um(80.0))
margin = um(2.0)
strips = [
    pya.Box(edge.left, edge.bottom, core.left - margin, edge.top),
    pya.Box(core.right + margin, edge.bottom, edge.right, edge.top),
    pya.Box(core.left - margin, edge.bottom, core.right + margin, core.bottom - margin),
    pya.Box(core.left - margin, core.top + margin, core.right + margin, edge.top),
]
bands = pya.Region()
for strip in strips:
    bands.insert(strip)
bands = bands - pads


def fill(name, number, area, size, pitch):
    """Squares on a grid of the given pitch, wholly inside the area, drawn
    flat into the top cell on the layer's filler datatype."""
    started = time.time()
    target = layer(number, 22)
    square = layout.create_cell(f"fill_{name}")
    offset = (um(pitch) - um(size)) // 2
    square.shapes(target).insert(pya.Box(offset, offset, offset + um(size), offset + um(size)))
    holder = layout.create_cell(f"fill_{name}_grid")
    holder.fill_region(area, square.cell_index(), pya.Box(0, 0, um(pitch), um(pitch)), pya.Point(0, 0))
    holder.flatten(False)
    squares = pya.Region(holder.shapes(target))
    top.shapes(target).insert(holder.shapes(target))
    layout.delete_cell(holder.cell_index())
    layout.delete_cell(square.cell_index())
    share = 100.0 * squares.area() / die.area()
    print(f"chip gds: {name} fill {squares.count()} squares of {size} um, {share:.1f}% of the die ({time.time() - started:.0f} s)", flush=True)
    return squares


# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------

# Three sizes of square, each pass kept 0.5 um from the metal and the fill
# before it: 4.4 um at a 5 um pitch in the open, 2 um at 2.5 um and 1 um at
# 1.5 um between the wires. The routed middle band leaves only such narrow
# gaps, and needs the two small sizes to reach a quarter of each 800 um
# window and 35% of the die on Metal2. Metal1 is filled in the bands alone:
# in the core the decap rows already carry it.
metals = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
squares = [(4.4, 5.0), (2.0, 2.5), (1.0, 1.5)]
for name, number in metals:
    started = time.time()
    if name == "Metal1":
        area = bands
        taken = pya.Region()
        for strip in strips:
            taken += flat(number, strip)
    else:
        area = usable
        taken = flat(number)
    if name != "Metal5":
        area = area - macros.sized(um(2.0))
    print(f"chip gds: {name} area ready ({time.time() - started:.0f} s)", flush=True)
    for size, pitch in squares:
        taken += fill(name, number, area - taken.sized(um(0.5)), size, pitch)

# Top metals: 5 um squares 3.5 um apart, so that no fill is wider than the
# 5 um above which TopMetal2 needs wider spacing
for name, number in [("TopMetal1", 126), ("TopMetal2", 134)]:
    area = usable - flat(number).sized(um(3.5))
    fill(name, number, area, 5.0, 8.5)

# ----------------------------------------------------------------------------
# Active fill
# ----------------------------------------------------------------------------

# In the bands only, 1.1 um from wells, gates and contacts
blocked = pya.Region()
for box in strips:
    blocked += flat(31, box).sized(um(1.1)) + flat(1, box).sized(um(1.0))
    blocked += flat(5, box).sized(um(1.1)) + flat(6, box).sized(um(1.1))
fill("Activ", 1, bands - blocked, 3.4, 4.4)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

layout.write(output)
print(f"chip gds: wrote {output}")
