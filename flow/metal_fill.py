# Metal2 to Metal5 fill for the density rules
#
# The kit's metal fill (filler.py) places 1 um and 4 um squares 2 um apart and
# left Metal2 at under 35% of the chip, and Metal2 to Metal5 under 25% in some
# 800 um windows, in run 5. This fill runs first on Metal2 to Metal5, and the
# kit's then fills what is left, the pad ring and the top metals: squares of
# 3 um, then 2 um and 1 um (the kit's smallest) in what is left, at least
# 0.5 um apart, 0.45 um from the layer's own shapes (MFil.c, 0.42 um)
# and 1.0 um from TRANS (MFil.d). It keeps out of every macro, pad cell and
# bond pad on Metal2 to Metal4, and of the pad cells and bond pads on Metal5,
# since the SRAMs leave Metal5 to the grid. The GDS stage's last step
# (fill_density.py) reports the metals' density after both fills.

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
needed = ["EdgeSeal.drawing", "TRANS.drawing", "prBoundary.drawing", "EdgeSeal.boundary"]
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


# Inside the seal ring, with the Activ fill's margin
inside = flat_shapes("EdgeSeal.drawing").merged().holes().sized(-um(4.9))
if inside.is_empty():
    fail("the seal ring in %s encloses no area" % input_path)

# Cells to keep out of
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
trans = flat_shapes("TRANS.drawing").sized(um(1.0))

# Squares: 3 um on a 3.8 um pitch, then 2 um on a 2.6 um pitch and 1 um (the
# kit's own smallest) on a 1.5 um pitch in what is left
patterns = [(3.0, 3.8), (2.0, 2.6), (1.0, 1.5)]
metal_space = 0.45
cell_space = 1.0

chip = flat_shapes("prBoundary.drawing")
if chip.is_empty():
    chip = flat_shapes("EdgeSeal.boundary")
if chip.is_empty():
    chip = pya.Region(top.bbox())
chip_area = um2(chip.area())
chip_box = chip.bbox()

added = {}
for metal in metals:
    filler = layer_index("%s.filler" % metal)
    own = flat_shapes("%s.drawing" % metal) + flat_shapes("%s.pin" % metal) + flat_shapes("%s.filler" % metal)
    blocked = own.sized(um(metal_space)) + trans
    blocked += flat_shapes("%s.nofill" % metal) + flat_shapes("%s.slit" % metal)
    blocked += pads.sized(um(cell_space))
    if metal != "Metal5":
        blocked += macros.sized(um(cell_space))
    area = inside - blocked.merged()
    holder = layout.create_cell("%s_%s_fill" % (top.name, metal))
    total = 0
    for size, pitch in patterns:
        unit = layout.create_cell("%s_%s_fill_%g" % (top.name, metal, size))
        margin = (pitch - size) / 2.0
        unit.shapes(filler).insert(pya.Box(um(margin), um(margin), um(margin + size), um(margin + size)))
        left = pya.Region()
        holder.fill_region(area, unit.cell_index(), pya.Box(0, 0, um(pitch), um(pitch)), pya.Point(0, 0), left)
        area = left
    holder.flatten(True)
    shapes = holder.shapes(filler)
    added[metal] = um2(pya.Region(shapes).area())
    top.shapes(filler).insert(shapes)
    layout.delete_cell(holder.cell_index())
    report("%s: %.0f um2 of fill added" % (metal, added[metal]))

for cell in list(layout.each_cell()):
    if cell.name.startswith("%s_Metal" % top.name) and cell.parent_cells() == 0 and cell.cell_index() != top.cell_index():
        layout.delete_cell(cell.cell_index())

try:
    layout.write(output_path)
except RuntimeError as error:
    fail("cannot write %s: %s" % (output_path, error))
report("wrote %s" % output_path)
