# Metal2 to Metal5 fill

import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

start = time.time()


def report(message):
    print("metal fill: %s (%.0f s)" % (message, time.time() - start), flush=True)


def fail(message):
    print("metal fill: FAIL %s" % message, file=sys.stderr, flush=True)
    sys.exit(1)


input_path = globals().get("input")
output_path = globals().get("output")
if not isinstance(input_path, str) or not isinstance(output_path, str):
    fail("usage: klayout -n sg13g2 -zz -r metal_fill.py -rd input=IN.gds -rd output=OUT.gds")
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

metals = ["Metal2", "Metal3", "Metal4", "Metal5"]
needed = ["EdgeSeal.drawing", "EdgeSeal.boundary", "prBoundary.drawing", "TRANS.drawing", "NoMetFiller.drawing"]
for metal in metals:
    needed += ["%s.%s" % (metal, purpose) for purpose in ("drawing", "pin", "filler", "nofill", "slit")]
missing = [name for name in needed if name not in kit_layers]
if missing:
    fail("%s lacks the layers %s" % (properties_path, ", ".join(missing)))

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
report("read %s, top cell %s" % (input_path, top.name))


def layer_index(name):
    return layout.layer(*kit_layers[name])


def flat_shapes(name):
    return pya.Region(top.begin_shapes_rec(layer_index(name)))


def um(value):
    return int(round(value / dbu))


def um2(area):
    return area * dbu * dbu


def opened(region, width):
    return region.sized(-um(width / 2)).sized(um(width / 2))


# Keep inside the seal ring, with the Activ fill's margin
inside = flat_shapes("EdgeSeal.drawing").merged().holes().sized(-um(4.9))
if inside.is_empty():
    fail("the seal ring in %s encloses no area" % input_path)

# Find the cells to keep out of
macros = pya.Region()
pads = pya.Region()
counts = {"macro": 0, "pad": 0}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13_"):
        macros.insert(instance.bbox())
        counts["macro"] += 1
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pads.insert(instance.bbox())
        counts["pad"] += 1
if counts["macro"] != 8:
    fail("found %d SRAM instances, expected 8" % counts["macro"])
report("keeping out of %d SRAMs and %d pad cells and bond pads" % (counts["macro"], counts["pad"]))
trans = flat_shapes("TRANS.drawing").sized(um(1.01))
no_fill = flat_shapes("NoMetFiller.drawing")

# Fill rules of the kit's layout rules (5.18 Metal(n):filler)
# Every size is a multiple of the 5 nm grid, and the spaces keep 0.03 um over
# MFil.b and MFil.c (0.42 um), and 0.01 um over MFil.d (1.0 um to TRANS), so
# that the grid snap of the free area cannot bring a shape under them.
min_width = 1.0
max_width = 5.0
metal_space = 0.45
fill_space = 0.45
cell_space = 1.0

# Squares for open areas
# The 3 um and 2 um squares cover at most 62% of an empty area, which keeps a
# window of mostly fill under MFil.k (75%).
squares = [(3.0, 3.8), (2.0, 2.6)]

# Find the density windows as the kit's density deck places them
# The windows are 800 um wide at a 400 um step from the chip's lower left
# corner, and one more row and column end on the top and right edges.
chip = flat_shapes("prBoundary.drawing")
if chip.is_empty():
    chip = flat_shapes("EdgeSeal.boundary")
if chip.is_empty():
    chip = pya.Region(top.bbox())
chip_box = chip.bbox()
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


def window_densities(metal, fill):
    cells = CellAreas()
    processor = pya.TilingProcessor()
    processor.threads = 2
    processor.input("drawing", layout, top.cell_index(), layer_index("%s.drawing" % metal))
    processor.input("slit", layout, top.cell_index(), layer_index("%s.slit" % metal))
    processor.input("fill", fill)
    processor.tile_size(400.0, 400.0)
    processor.tile_origin(chip_box.left * dbu, chip_box.bottom * dbu)
    processor.frame = chip_box.to_dtype(dbu)
    processor.output("cells", cells)
    processor.queue("_output(cells, ((drawing + fill) - slit) & _tile)")
    processor.execute("%s density" % metal)
    densities = []
    for box in windows:
        area = sum(value for (left, bottom), value in cells.areas.items()
                   if box.left <= left < box.right and box.bottom <= bottom < box.top)
        densities.append((area / box.area(), box))
    return densities


# Bars between wires
# Routed wires on the 0.48 um track pitch leave gaps that fit no square of the
# fixed grid, so the rest of the free area is cut into bars of any length
# between 1 um and 5 um (MFil.a1, MFil.a2). Lanes of the fill space every
# 5.45 um split a longer gap across, and split a wider one along, only where
# the gap exceeds 5 um.
lane_pitch = max_width + fill_space
across = pya.Region()
along = pya.Region()
position = chip_box.bottom
while position <= chip_box.top:
    across.insert(pya.Box(chip_box.left, position + um(max_width), chip_box.right, position + um(lane_pitch)))
    position += um(lane_pitch)
position = chip_box.left
while position <= chip_box.right:
    along.insert(pya.Box(position + um(max_width), chip_box.bottom, position + um(lane_pitch), chip_box.top))
    position += um(lane_pitch)

# Bars go only into the windows that the squares leave under 30%, to keep
# margin over MFil.h (25%) before the kit's fill, since bars everywhere
# would bring Metal4 near the global Mn.k limit (60%). Metal5 passes with
# squares alone.
bar_metals = ["Metal2", "Metal3", "Metal4"]
bar_target = 0.30


def split(region, lanes, too_long):
    long_parts = too_long(region)
    return region - long_parts + (long_parts - lanes)


def bars(area):
    parts = opened(area, min_width)
    parts = split(parts, across, lambda shapes: shapes.with_bbox_height(um(max_width) + 1, None, False))
    parts = split(parts, along, lambda shapes: shapes.with_bbox_width(um(max_width) + 1, None, False))
    parts = opened(parts, min_width)

    # Drop the bars left too close
    # Opening a gap that narrows for a short stretch leaves two bars facing
    # each other across the narrow part, closer than the fill space.
    close = parts.space_check(um(fill_space)).polygons(1)
    thin = parts.width_check(um(min_width)).polygons(1)
    dropped = parts.interacting(close + thin)
    return parts - dropped, dropped.count()


for metal in metals:
    filler = layer_index("%s.filler" % metal)
    own = flat_shapes("%s.drawing" % metal) + flat_shapes("%s.pin" % metal) + flat_shapes("%s.filler" % metal)
    blocked = own.sized(um(metal_space)) + trans + no_fill
    blocked += flat_shapes("%s.nofill" % metal) + flat_shapes("%s.slit" % metal)
    blocked += pads.sized(um(cell_space))

    # Fill over the SRAMs on Metal5 alone, which their layouts leave to the grid
    if metal != "Metal5":
        blocked += macros.sized(um(cell_space))
    area = (inside - blocked.merged()).snapped(um(0.005), um(0.005))

    # Place the squares
    holder = layout.create_cell("%s_%s_fill" % (top.name, metal))
    for size, pitch in squares:
        unit = layout.create_cell("%s_%s_fill_%g" % (top.name, metal, size))
        margin = (pitch - size) / 2.0
        unit.shapes(filler).insert(pya.Box(um(margin), um(margin), um(margin + size), um(margin + size)))
        left = pya.Region()
        unfilled = pya.Region()
        holder.fill_region(area, unit.cell_index(), pya.Box(0, 0, um(pitch), um(pitch)), pya.Point(0, 0),
                           left, pya.Vector(0, 0), unfilled)
        area = left + unfilled
    holder.flatten(True)
    fill = pya.Region(holder.shapes(filler))
    layout.delete_cell(holder.cell_index())
    square_area = um2(fill.area())

    # Cut bars in the low windows
    bar_area = 0.0
    if metal in bar_metals:
        densities = window_densities(metal, fill)
        low = [box for density, box in densities if density < bar_target]
        lowest = min(densities, key=lambda entry: entry[0])
        report("%s: squares leave %d of %d windows under %.0f%%, lowest %.2f%% at (%.0f, %.0f)" % (
            metal, len(low), len(windows), 100 * bar_target, 100 * lowest[0], lowest[1].left * dbu, lowest[1].bottom * dbu))
        if low:
            area = (area - fill.sized(um(fill_space))) & pya.Region(low)
            bar_fill, dropped = bars(area)
            bar_area = um2(bar_fill.area())
            fill += bar_fill
            report("%s: %d bars dropped for space or width" % (metal, dropped))

    # Check the shapes against the fill rules
    wide = fill.merged().with_bbox_max(um(max_width) + 1, None, False)
    if not wide.is_empty():
        fail("%s: %d fill shapes over %g um" % (metal, wide.count(), max_width))
    if not fill.width_check(um(min_width)).is_empty() or not fill.space_check(um(fill_space)).is_empty():
        fail("%s: fill shapes under %g um wide or %g um apart" % (metal, min_width, fill_space))

    top.shapes(filler).insert(fill)
    report("%s: %.0f um2 of squares and %.0f um2 of bars added" % (metal, square_area, bar_area))

for cell in list(layout.each_cell()):
    if cell.name.startswith("%s_Metal" % top.name) and cell.parent_cells() == 0 and cell.cell_index() != top.cell_index():
        layout.delete_cell(cell.cell_index())

try:
    layout.write(output_path)
except RuntimeError as error:
    fail("cannot write %s: %s" % (output_path, error))
report("wrote %s" % output_path)
