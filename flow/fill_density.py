# Activ and GatPoly fill

import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

start = time.time()


def report(message):
    print("fill: %s (%.0f s)" % (message, time.time() - start), flush=True)


def fail(message):
    print("fill: FAIL %s" % message, file=sys.stderr, flush=True)
    sys.exit(1)


# Check the arguments
input_path = globals().get("input")
output_path = globals().get("output")
if not isinstance(input_path, str) or not isinstance(output_path, str):
    fail("usage: klayout -n sg13g2 -zz -r fill_density.py -rd input=IN.gds -rd output=OUT.gds")
if not os.path.isfile(input_path):
    fail("cannot read the input %s" % input_path)

# Read the kit's layer names
technology = pya.Technology.technology_by_name("sg13g2")
properties_path = technology.eff_layer_properties_file() if technology.name == "sg13g2" else ""
if not os.path.isfile(properties_path):
    fail("no sg13g2 layer properties; run KLayout with -n sg13g2 and KLAYOUT_PATH at the kit's klayout folder")
kit_layers = {}
for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if name and source and "/" in source:
        layer, datatype = source.split("@")[0].split("/")
        kit_layers[name] = (int(layer), int(datatype))

# Check the layers that the fill rules name
front_end_names = [
    "Activ.drawing", "Activ.mask", "Activ.filler", "GatPoly.drawing", "GatPoly.filler",
    "Cont.drawing", "NWell.drawing", "nBuLay.drawing", "pSD.drawing", "nSD.drawing", "nSD.block",
    "SalBlock.drawing", "TRANS.drawing", "PWell.block", "ThickGateOx.drawing", "Passiv.drawing",
]
other_names = ["Activ.nofill", "GatPoly.nofill", "EdgeSeal.drawing", "EdgeSeal.boundary", "prBoundary.drawing"]
missing = [name for name in front_end_names + other_names if name not in kit_layers]
if missing:
    fail("%s lacks the layers %s" % (properties_path, ", ".join(missing)))
report("fill layers Activ.filler %d/%d and GatPoly.filler %d/%d from %s" % (
    *kit_layers["Activ.filler"], *kit_layers["GatPoly.filler"], properties_path))

# Read the layout
layout = pya.Layout()
try:
    layout.read(input_path)
except RuntimeError as error:
    fail("cannot read %s: %s" % (input_path, error))
tops = layout.top_cells()
if len(tops) != 1:
    fail("%s has %d top cells, expected one" % (input_path, len(tops)))
top = tops[0]
dbu = layout.dbu
report("read %s, top cell %s with %d instances" % (input_path, top.name, top.child_instances()))


def layer_index(name):
    return layout.layer(*kit_layers[name])


def flat_shapes(name):
    return pya.Region(top.begin_shapes_rec(layer_index(name)))


def um(value):
    return int(round(value / dbu))


def um2(area):
    return area * dbu * dbu


# Check the input's layers
for name in ["Activ.drawing", "GatPoly.drawing", "EdgeSeal.drawing"]:
    if top.bbox(layer_index(name)).empty():
        fail("%s has no %s shapes (%d/%d)" % (input_path, name, *kit_layers[name]))

# Fill inside the seal ring
# Seal.b keeps drawn Activ 4.9 um from the ring, and the fill keeps the same.
seal_space = 4.9
fill_area = flat_shapes("EdgeSeal.drawing").merged().holes().sized(-um(seal_space))
if fill_area.is_empty():
    fail("the seal ring in %s encloses no area" % input_path)
report("%.0f um2 inside the seal ring" % um2(fill_area.area()))

# Find the cells to avoid
# These are the cells with front-end layers or a pad opening, less the seal
# ring, whose outline is the whole die.
front_end = [layer_index(name) for name in front_end_names]
seal_layer = layer_index("EdgeSeal.drawing")
kept_cells = set()
for cell in layout.each_cell():
    if cell.bbox(seal_layer).empty() and any(not cell.bbox(index).empty() for index in front_end):
        kept_cells.add(cell.cell_index())

# Keep out of the cells
# Each cell's bounding box stands for its contents, and the margin is the
# largest fill spacing, AFil.i (1.5 um to a PWell:block edge), so that no
# spacing rule needs the cells' shapes. The top cell's own front-end shapes
# count as well.
cell_space = 1.5
keep_out = pya.Region()
kept_count = 0
for instance in top.each_inst():
    if instance.cell_index in kept_cells:
        keep_out.insert(instance.bbox())
        kept_count += 1
for index in front_end:
    keep_out.insert(top.shapes(index))
fill_area -= keep_out.merged().sized(um(cell_space))
report("kept out of %d instances of %d cells, %.0f um2 left" % (kept_count, len(kept_cells), um2(fill_area.area())))

# Keep out of nofill areas
fill_area -= flat_shapes("Activ.nofill") + flat_shapes("GatPoly.nofill")

# Draw one tile
# A GatPoly bar crosses each Activ square with end caps of 0.25 um (GFil.j,
# 0.18 um), as in the kit's own filler. Half of each space rule lies inside
# the tile's edge, so that tiles may abut: 1.4 um between Activ squares
# (AFil.b, 0.42 um in the extra rule deck but 1.0 um in the kit's rule
# values) and 0.9 um between GatPoly bars (GFil.c, 0.8 um).
tile = 5.0
activ_box = pya.Box(um(0.7), um(0.7), um(4.3), um(4.3))
gatpoly_box = pya.Box(um(0.45), um(1.3), um(4.55), um(3.7))
activ_filler = layer_index("Activ.filler")
gatpoly_filler = layer_index("GatPoly.filler")
unit = layout.create_cell("%s_fill_tile" % top.name)
unit.shapes(activ_filler).insert(activ_box)
unit.shapes(gatpoly_filler).insert(gatpoly_box)

# Place the tiles
# Every tile sits on one grid from the layout's origin. A grid of its own for
# each part of the area would fill about 1% less and could leave edges off the
# 5 nm drawing grid.
holder = layout.create_cell("%s_fill" % top.name)
holder.fill_region(fill_area, unit.cell_index(), pya.Box(0, 0, um(tile), um(tile)), pya.Point(0, 0))

# Flatten into the top cell
holder.flatten(True)
added = {}
for index in (activ_filler, gatpoly_filler):
    shapes = holder.shapes(index)
    added[index] = um2(pya.Region(shapes).area())
    top.shapes(index).insert(shapes)
tiles = holder.shapes(activ_filler).size()
layout.delete_cell(holder.cell_index())
report("placed %d tiles of %.1f um, %.0f um2 Activ.filler and %.0f um2 GatPoly.filler" % (
    tiles, tile, added[activ_filler], added[gatpoly_filler]))

# Write the filled layout
try:
    layout.write(output_path)
except RuntimeError as error:
    fail("cannot write %s: %s" % (output_path, error))
report("wrote %s" % output_path)

# Measure the density
# The chip's area is taken as in the kit's density deck (prBoundary, else
# EdgeSeal.boundary, else the layout's extent), and Activ.mask counts as Activ.
chip = flat_shapes("prBoundary.drawing")
if chip.is_empty():
    chip = flat_shapes("EdgeSeal.boundary")
if chip.is_empty():
    chip = pya.Region(top.bbox())
chip_area = um2(chip.area())
chip_box = chip.bbox()
store = pya.DeepShapeStore()
density_rules = [
    ("Activ", ["Activ.drawing", "Activ.mask", "Activ.filler"], activ_filler, "AFil.g", 0.35, 0.55),
    ("GatPoly", ["GatPoly.drawing", "GatPoly.filler"], gatpoly_filler, "GFil.g", 0.15, None),
]
misses = []
for label, names, filler, rule, minimum, maximum in density_rules:
    layer_area = pya.Region()
    for name in names:
        layer_area += pya.Region(top.begin_shapes_rec(layer_index(name)), store)
    after = um2(layer_area.area()) / chip_area
    before = after - added[filler] / chip_area
    limits = "at least %.0f%%" % (100 * minimum)
    if maximum is not None:
        limits += ", at most %.0f%%" % (100 * maximum)
    report("%s density %.2f%% before, %.2f%% after, %s %s" % (label, 100 * before, 100 * after, rule, limits))
    if after < minimum or (maximum is not None and after > maximum):
        misses.append("%s density %.2f%% misses %s" % (label, 100 * after, rule))

# Report the metals' density after both metal fills
# This is a report, not a check: the density deck of the sign-off judges the
# metals. Its windows are 800 um wide at a 400 um step from the chip's lower
# left corner, with one more row and column that end on the top and right
# edges, and each 400 um tile's area is counted once here and summed into
# the windows that hold it.
window = um(800)
step = um(400)


def origins(low, high):
    count = max(1 + (high - low - window) // step, 1)
    starts = [low + index * step for index in range(count)]
    if high - low > window + (count - 1) * step:
        starts.append(high - window)
    return starts


windows = [pya.Box(x, y, x + window, y + window)
           for x in origins(chip_box.left, chip_box.right) for y in origins(chip_box.bottom, chip_box.top)]
cuts_x = sorted({box.left for box in windows} | {box.right for box in windows})
cuts_y = sorted({box.bottom for box in windows} | {box.top for box in windows})


class CellAreas(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, column, row, tile, shapes, dbu, clip):
        tile_box = tile.bbox()
        for left, right in zip(cuts_x, cuts_x[1:]):
            for bottom, top_edge in zip(cuts_y, cuts_y[1:]):
                part = pya.Box(left, bottom, right, top_edge) & tile_box
                if not part.empty() and part.area() > 0:
                    key = (left, bottom)
                    self.areas[key] = self.areas.get(key, 0) + shapes.area(part)


# Global limits (Mn.j, Mn.k, TMn.c, TMn.d) and window limits (MnFil.h, MnFil.k)
metal_rules = [("Metal%d" % number, 0.35, 0.60, True) for number in range(1, 6)]
metal_rules += [("TopMetal1", 0.25, 0.70, False), ("TopMetal2", 0.25, 0.70, False)]
for metal, global_low, global_high, windowed in metal_rules:
    names = ["%s.%s" % (metal, purpose) for purpose in ("drawing", "filler", "slit")]
    if any(name not in kit_layers for name in names):
        fail("%s lacks the %s layers" % (properties_path, metal))
    cells = CellAreas()
    processor = pya.TilingProcessor()
    processor.threads = 2
    processor.input("drawing", layout, top.cell_index(), layer_index(names[0]))
    processor.input("filler", layout, top.cell_index(), layer_index(names[1]))
    processor.input("slit", layout, top.cell_index(), layer_index(names[2]))
    processor.tile_size(400.0, 400.0)
    processor.tile_origin(chip_box.left * dbu, chip_box.bottom * dbu)
    processor.frame = chip_box.to_dtype(dbu)
    processor.output("cells", cells)
    processor.queue("_output(cells, ((drawing + filler) - slit) & _tile)")
    processor.execute("%s density" % metal)
    if not cells.areas:
        fail("no %s area measured" % metal)
    density = um2(sum(cells.areas.values())) / chip_area
    message = "%s density %.2f%% of the chip (%.0f%% to %.0f%%)" % (metal, 100 * density, 100 * global_low, 100 * global_high)
    if windowed:
        parts = []
        for box in windows:
            area = sum(value for (left, bottom), value in cells.areas.items()
                       if box.left <= left < box.right and box.bottom <= bottom < box.top)
            parts.append((area / box.area(), box.left * dbu, box.bottom * dbu))
        low = min(parts)
        high = max(parts)
        below = sum(1 for part in parts if part[0] < 0.25)
        above = sum(1 for part in parts if part[0] > 0.75)
        message += "; windows %.2f%% at (%.0f, %.0f) to %.2f%% at (%.0f, %.0f), %d of %d under 25%%, %d over 75%%" % (
            100 * low[0], low[1], low[2], 100 * high[0], high[1], high[2], below, len(parts), above)
    report(message)

if misses:
    fail(", ".join(misses))
