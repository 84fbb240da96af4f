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


def fill(name, number, area, width, height, gap, origin=None, space=None):
    """Rectangles of the given size, the gap apart, wholly inside the area and
    drawn flat into the top cell on the layer's filler datatype. Without an
    origin the pattern is aligned to each piece of the area on its own, which
    fits a column into every gap that is wide enough. With a space, pieces
    closer than that to another piece or to earlier fill are dropped."""
    started = time.time()
    target = layer(number, 22)
    shape = pya.Box(0, 0, um(width), um(height))
    piece = layout.create_cell(f"fill_{name}")
    piece.shapes(target).insert(shape)
    holder = layout.create_cell(f"fill_{name}_grid")
    holder.fill_region(area, piece.cell_index(), shape, pya.Vector(um(width + gap), 0),
                       pya.Vector(0, um(height + gap)), origin, None, pya.Vector(0, 0), None)
    holder.flatten(False)
    pieces = pya.Region(holder.shapes(target))
    layout.delete_cell(holder.cell_index())
    layout.delete_cell(piece.cell_index())

    # Two pieces of the area, each with its own alignment, can bring their
    # columns closer than the filler spacing. One piece of each such pair is
    # dropped, and any piece too close to the fill of an earlier pass.
    dropped = 0
    if space is not None:
        earlier = flat(number, datatype=22)
        close = pieces.space_check(um(space)).second_edges()
        close += pieces.separation_check(earlier, um(space)).first_edges()
        if not close.is_empty():
            kept = pieces.not_interacting(close)
            dropped = pieces.count() - kept.count()
            pieces = kept
    top.shapes(target).insert(pieces)

    share = 100.0 * pieces.area() / die.area()
    print(f"chip gds: {name} fill {pieces.count()} pieces of {width} x {height} um, "
          f"{share:.1f}% of the die, {dropped} dropped for spacing ({time.time() - started:.0f} s)",
          flush=True)
    return pieces


def report_density(name, number):
    """Global share of the layer with its fill, and the emptiest and fullest
    800 um window at a 400 um step, for the log. Metal1, mostly the cells' own
    shapes, is left out for the time its merge takes."""
    shapes = flat(number) + flat(number, datatype=22)
    shapes.merge()
    windows = []
    x = die.left
    while x + um(800.0) <= die.right:
        y = die.bottom
        while y + um(800.0) <= die.top:
            window = pya.Box(x, y, x + um(800.0), y + um(800.0))
            windows.append(100.0 * (shapes & pya.Region(window)).area() / window.area())
            y += um(400.0)
        x += um(400.0)
    print(f"chip gds: {name} density {100.0 * shapes.area() / die.area():.1f}% of the die, "
          f"windows {min(windows):.1f}% to {max(windows):.1f}%", flush=True)


# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------

# In the open, squares on one grid; between the wires, bars along the
# layer's routing direction (Metal2 and Metal4 upright), each column aligned
# to its own gap. Every piece keeps 0.45 um from the metal and the fill before
# it. Squares on a fixed grid alone reached only 19 to 23% in the 800 um
# windows over the routed middle band, against the 25% minimum, and Metal2
# 33.7% of the die against 35%. The open squares stand further apart on the
# upper layers: with Metal2's spacing Metal5 came to 59.1% of the die against
# the 60% maximum and Metal3 to 72.1% in one window against 75%. Metal1 is
# filled in the bands alone: in the core the decap rows carry it.
metals = [("Metal1", 8, False, 4.0, 1.0), ("Metal2", 10, True, 4.55, 0.45),
          ("Metal3", 30, False, 4.4, 0.6), ("Metal4", 50, True, 4.4, 0.6),
          ("Metal5", 67, False, 4.0, 1.0)]
gap = 0.45
fill_space = 0.42
for name, number, upright, square, square_gap in metals:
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
    taken += fill(name, number, area - taken.sized(um(gap)), square, square, square_gap, pya.Point(0, 0),
                  fill_space)
    for width in (2.0, 1.0):
        size = (width, 4.55) if upright else (4.55, width)
        taken += fill(name, number, area - taken.sized(um(gap)), *size, gap, None, fill_space)

    # Short bars between Metal2's pin stubs and jogs: on the layout with the
    # 16 mA pads one 800 um window of the west middle band read 24.2% against
    # the 25% minimum; these pieces bring it to about 28%
    if name == "Metal2":
        taken += fill(name, number, area - taken.sized(um(gap)), 1.0, 2.0, gap, None, fill_space)
    if name != "Metal1":
        report_density(name, number)

# Top metals: 5 um squares 3.5 um apart, so that no fill is wider than the
# 5 um above which TopMetal2 needs wider spacing
for name, number in [("TopMetal1", 126), ("TopMetal2", 134)]:
    area = usable - flat(number).sized(um(3.5))
    fill(name, number, area, 5.0, 5.0, 3.5, pya.Point(0, 0))
    report_density(name, number)

# ----------------------------------------------------------------------------
# Active fill
# ----------------------------------------------------------------------------

# In the bands only, 1.1 um from wells, gates and contacts
blocked = pya.Region()
for box in strips:
    blocked += flat(31, box).sized(um(1.1)) + flat(1, box).sized(um(1.0))
    blocked += flat(5, box).sized(um(1.1)) + flat(6, box).sized(um(1.1))
fill("Activ", 1, bands - blocked, 3.4, 3.4, 1.0, pya.Point(0, 0))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

layout.write(output)
print(f"chip gds: wrote {output}")
