#!/usr/bin/env python3
# Floorplan and scan targets

import math
import os
import re
import sys

import odb

PAIRS = [("u_win0", "u_win1"), ("u_win2", "u_win3"), ("u_cur0", "u_cur1"), ("u_vec", "u_coef")]
PIXEL_WEST = ["pix_data_%d" % bit for bit in range(8)] + ["pix_valid", "pix_ready"]
PIXEL_NORTH = ["pix_data_%d" % bit for bit in range(8, 16)] + ["ifc_clk", "ifc_rst_n"]
SIGNALS = {
    "west": PIXEL_WEST,
    "north": PIXEL_NORTH,
    "east": ["res_data_%d" % bit for bit in range(8)] + ["res_valid", "res_ready"],
    "south": ["core_clk", "core_rst_n", "test_mode", "scan_en", "irq"],
}
OUTPUTS = {"pix_ready", "res_valid", "irq"} | {"res_data_%d" % bit for bit in range(8)}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UTILIZATION_TOLERANCE = 0.005
CHANNEL_TOLERANCE = 0.5

results = []


def check(name, good, detail):
    good = bool(good)
    results.append(good)
    print("%s %s: %s" % ("pass" if good else "FAIL", name, detail))


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_report(path):
    report = {}
    for line in open(path):
        words = line.split()
        if words:
            report[words[0]] = words[1:]
    return report


def microns(value):
    return value / 1000.0


# Read the inputs
if len(sys.argv) not in (2, 3):
    sys.exit("usage: floorplan_check.py PLACED.odb [REPORTS]")
placed = sys.argv[1]
if not os.path.isfile(placed):
    sys.exit("floorplan check: no database %s" % placed)

# Read the floorplan's die report beside the database, or from the folder given
if len(sys.argv) == 3:
    reports = sys.argv[2]
else:
    reports = placed.rsplit("/", 1)[0] + "/reports" if "/" in placed else "reports"
if not os.path.isfile(reports + "/die.rpt"):
    sys.exit("floorplan check: no die report %s/die.rpt" % reports)
print("floorplan check of %s" % placed)
settings = read_settings("flow/config.mk")
die_report = read_report(reports + "/die.rpt")
database = odb.dbDatabase.create()
odb.read_db(database, placed)
block = database.getChip().getBlock()
die = block.getDieArea()
core = block.getCoreArea()
instances = {inst.getName(): inst for inst in block.getInsts()}

# Square die of the fixed size, no smaller than the netlist needs
width, height = microns(die.dx()), microns(die.dy())
check("die square", width == height, "%.3f x %.3f um" % (width, height))
fixed = float(settings["BUSHLARK_DIE"])
derived = math.ceil(max(float(die_report["core_limited_die_um"][0]), float(die_report["pad_limited_die_um"][0])))
check("die size", abs(width - fixed) < 0.001 and derived <= fixed,
      "%.0f um, fixed %.0f um, derived %.0f um (limited by %s)" % (width, fixed, derived, die_report["limited_by"][0]))

# Starting utilization, at most the target
target = float(settings["BUSHLARK_UTILIZATION"])
area = float(die_report["cell_area_um2"][0]) + float(die_report["sram_area_um2"][0])
utilization = area / (microns(core.dx()) * microns(core.dy()))
check("utilization", utilization <= target + UTILIZATION_TOLERANCE,
      "%.4f at the start, target %.2f within %.3f" % (utilization, target, UTILIZATION_TOLERANCE))

# Pads by kind and side
pads = {name: inst for name, inst in instances.items() if inst.getMaster().isPad() and name.startswith("u_pad_")}
supplies = [name for name, inst in pads.items() if inst.getMaster().getType() == "PAD_POWER"]
check("pad count", len(pads) == 49 and len(supplies) == 14,
      "%d pads, %d signal, %d supply" % (len(pads), len(pads) - len(supplies), len(supplies)))


def side_of(inst):
    box = inst.getBBox()
    middle_x, middle_y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    distances = {"west": middle_x - die.xMin(), "east": die.xMax() - middle_x,
                 "south": middle_y - die.yMin(), "north": die.yMax() - middle_y}
    return min(distances, key=distances.get)


wrong = []
for name, inst in sorted(pads.items()):
    port = name[len("u_pad_"):]
    if name in supplies:
        wanted = port.rsplit("_", 1)[1]
    else:
        wanted = next((side for side, ports in SIGNALS.items() if port in ports), "none")
    if side_of(inst) != wanted:
        wrong.append("%s on %s, wanted %s" % (name, side_of(inst), wanted))
check("pad sides", not wrong, "; ".join(wrong) or "every pad on its side")
wanted_supplies = {"u_pad_%s_%s" % (kind, side) for side in SIGNALS for kind in ("vdd", "vss")}
wanted_supplies |= {"u_pad_%s_%s" % (kind, side) for side in ("west", "north", "east") for kind in ("iovdd", "iovss")}
missing = sorted(wanted_supplies - set(supplies))
check("supply pairs", not missing, "missing %s" % " ".join(missing) if missing else "a core pair on every side, an I/O pair on west, north and east")

# Pixel pads at the north-west corner
west = sorted((inst.getBBox().yMin(), name[6:]) for name, inst in pads.items() if side_of(inst) == "west")
north = sorted((inst.getBBox().xMin(), name[6:]) for name, inst in pads.items() if side_of(inst) == "north")
check("pixel pads west", {name for _, name in west[-10:]} == set(PIXEL_WEST), "north end of west: %s" % " ".join(name for _, name in west[-10:]))
check("pixel pads north", {name for _, name in north[:10]} == set(PIXEL_NORTH), "west end of north: %s" % " ".join(name for _, name in north[:10]))

# Pad cells by direction
cells = {name: pads["u_pad_" + name].getMaster().getName() for ports in SIGNALS.values() for name in ports if "u_pad_" + name in pads}
wrong = [name for name, cell in cells.items() if cell != ("sg13g2_IOPadOut16mA" if name in OUTPUTS else "sg13g2_IOPadIn")]
check("pad cells", not wrong and len(cells) == 35, "%d signal pads, wrong: %s" % (len(cells), " ".join(wrong) or "none"))

# SRAM column, order and orientation
srams = {}
for pair in PAIRS:
    for wrapper in pair:
        inst = instances.get("u_core.%s.u_mem" % wrapper)
        if inst is None:
            check("sram " + wrapper, False, "no instance u_core.%s.u_mem" % wrapper)
        else:
            srams[wrapper] = inst
order = [name for name in sorted(srams, key=lambda name: -srams[name].getBBox().yMin())]
wanted_order = [name for pair in PAIRS for name in pair]
check("sram order", order == wanted_order, "north to south: %s" % " ".join(order))
orientations = {name: inst.getOrient() for name, inst in srams.items()}
wrong = ["%s %s" % (name, orientations[name]) for pair in PAIRS for name, wanted in zip(pair, ("R0", "MX"))
         if name in orientations and orientations[name] != wanted]
check("sram orientation", not wrong, "; ".join(wrong) or "upper R0, lower MX in every pair")
west_edges = {name: microns(inst.getBBox().xMin()) for name, inst in srams.items()}
column_west = microns(core.xMin()) + float(settings["BUSHLARK_WEST_CORRIDOR"])
check("sram west edge", all(abs(x - column_west) < 0.001 for x in west_edges.values()),
      "column at x %s, core west edge %.3f um plus a corridor of %s um"
      % (" ".join(sorted({"%.3f" % x for x in west_edges.values()})), microns(core.xMin()), settings["BUSHLARK_WEST_CORRIDOR"]))

# Pin edges just past a global-route cell boundary
gcell = float(settings["BUSHLARK_GCELL"])
overlap = float(settings["BUSHLARK_PIN_OVERLAP"])
wrong = []
for name, inst in srams.items():
    edge = microns(inst.getBBox().yMax()) if inst.getOrient() == "MX" else microns(inst.getBBox().yMin())
    inside = (edge % gcell) if inst.getOrient() == "MX" else gcell - (edge % gcell)
    if abs(inside - overlap) > 0.01:
        wrong.append("%s %.3f" % (name, inside))
check("sram pin edges", not wrong, "; ".join(wrong) or "every pin edge %.1f um into its %.1f um cell" % (overlap, gcell))

# Channel widths
for upper, lower in PAIRS:
    if upper not in srams or lower not in srams:
        continue
    wanted = float(settings["BUSHLARK_NARROW_CHANNEL" if upper == "u_vec" else "BUSHLARK_WIDE_CHANNEL"])
    channel = microns(srams[upper].getBBox().yMin() - srams[lower].getBBox().yMax())
    check("channel " + upper, wanted - CHANNEL_TOLERANCE <= channel <= wanted + gcell + CHANNEL_TOLERANCE,
          "%.3f um between %s and %s, wanted %.0f to %.1f" % (channel, upper, lower, wanted, wanted + gcell))

# Keep-outs
halos = [name for name, inst in srams.items() if inst.getHalo() is None]
check("sram halos", not halos, "missing on %s" % " ".join(halos) if halos else "on all %d SRAMs" % len(srams))
soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
for upper, lower in PAIRS:
    if upper not in srams or lower not in srams:
        continue
    south, north = srams[lower].getBBox().yMax(), srams[upper].getBBox().yMin()
    mouth_x = min(srams[upper].getBBox().xMax(), srams[lower].getBBox().xMax())
    for end, mouth_x in (("east", min(srams[upper].getBBox().xMax(), srams[lower].getBBox().xMax())),
                         ("west", srams[upper].getBBox().xMin())):
        covered = [box for box in soft if box.yMin() <= south and box.yMax() >= north and box.xMin() <= mouth_x <= box.xMax()]
        check("mouth %s %s" % (end, upper), bool(covered),
              "soft blockage across the channel's %s end" % end if covered else "no soft blockage at x %.1f um" % microns(mouth_x))
    # The channel's blockage is hard while the logic is placed and soft from
    # detailed placement on, so either kind counts here
    middle_x = (srams[upper].getBBox().xMin() + min(srams[upper].getBBox().xMax(), srams[lower].getBBox().xMax())) // 2
    halo = srams[upper].getHalo()
    reach = halo.yMin() if halo is not None else 0
    blocked = [box for box in soft + hard if box.xMin() <= middle_x <= box.xMax()
               and box.yMin() <= south + reach and box.yMax() >= north - reach]
    check("channel " + upper, bool(blocked),
          "blockage across the channel between the halos" if blocked else "no blockage from %.1f to %.1f um at x %.1f um"
          % (microns(south + reach), microns(north - reach), microns(middle_x)))

# Corridor beside the column
column_south = min(inst.getBBox().yMin() for inst in srams.values())
column_north = max(inst.getBBox().yMax() for inst in srams.values())
corridor = [box for box in hard if box.xMin() <= core.xMin() and box.xMax() >= min(inst.getBBox().xMin() for inst in srams.values())
            and box.yMin() <= column_south and box.yMax() >= column_north]
check("corridor", bool(corridor), "hard blockage across the corridor" if corridor else "no hard blockage between the core's west edge and the column")

# Output registers in their channel
for upper, lower in PAIRS:
    if upper not in srams or lower not in srams:
        continue
    south, north = srams[lower].getBBox().yMax(), srams[upper].getBBox().yMin()
    outside = []
    others = []
    flops = 0
    diodes = 0
    for wrapper in (upper, lower):
        for iterm in srams[wrapper].getITerms():
            if not iterm.getMTerm().getName().startswith("A_DOUT") or iterm.getNet() is None:
                continue
            for load in iterm.getNet().getITerms():
                inst = load.getInst()
                if not load.isInputSignal() or inst.getName() == srams[wrapper].getName():
                    continue
                # Count antenna diodes apart, since a routed database has one on each output
                if inst.getMaster().getName() == "sg13g2_antennanp":
                    diodes += 1
                elif not inst.getMaster().getName().startswith("sg13g2_sdf"):
                    others.append(inst.getName())
                else:
                    flops += 1
                    box = inst.getBBox()
                    if box.yMin() < south or box.yMax() > north:
                        outside.append(inst.getName())
    check("read registers " + upper, flops > 0 and not outside and not others,
          "%d flops on A_DOUT, %d outside the channel, %d antenna diodes, %d other loads %s"
          % (flops, len(outside), diodes, len(others), " ".join((outside + others)[:3])))

# Result-side interface registers in the north-east corner
corner_x = core.xMax() - int(float(settings["BUSHLARK_RESULT_REGION_WIDTH"]) * 1000)
corner_y = core.yMax() - int(float(settings["BUSHLARK_RESULT_REGION_HEIGHT"]) * 1000)
result_side = [inst for name, inst in instances.items()
               if re.match(r"u_core\.(u_result_port|u_res_fifo\.g_sync|u_irq_sync|u_core_alive_sync|u_ifc_rst)\.", name)
               and inst.getMaster().getName().startswith("sg13g2_sdf")]
outside = [inst.getName() for inst in result_side
           if inst.getBBox().xMin() < corner_x or inst.getBBox().yMin() < corner_y]
check("result registers", result_side and not outside,
      "%d in the north-east corner, %d outside %s" % (len(result_side) - len(outside), len(outside), " ".join(outside[:3])))

# Scan flops
plain = [inst.getName() for inst in instances.values() if re.match(r"sg13g2_df", inst.getMaster().getName())]
scan = [inst for inst in instances.values() if inst.getMaster().getName().startswith("sg13g2_sdf")]
check("scan flops", not plain and bool(scan), "%d scan flops, %d plain flops left %s" % (len(scan), len(plain), " ".join(plain[:3])))

# Scan chains stitched
unstitched = [inst.getName() for inst in scan
              if any(inst.findITerm(pin) is None or inst.findITerm(pin).getNet() is None for pin in ("SCD", "SCE"))]
ends = []
for index in range(8):
    buffer = instances.get("u_scan_out_%d" % index)
    net = buffer.findITerm("A").getNet() if buffer else None
    drivers = [iterm.getInst().getMaster().getName() for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    if not drivers or drivers[0].startswith("sg13g2_tie"):
        ends.append("u_scan_out_%d" % index)
check("scan chains", not unstitched and not ends,
      "%d scan flops without scan input or enable %s; chain ends not driven: %s"
      % (len(unstitched), " ".join(unstitched[:3]), " ".join(ends) or "none"))

# Signal routing layers
low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
check("routing layers", low in SIGNAL_LAYERS and high == "Metal5", "signals on %s to %s" % (low, high))
above = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > 5:
            above.append(net.getName())
            break
check("signal wires", not above, "%d signal nets above Metal5 %s" % (len(above), " ".join(above[:3])))

passed = sum(results)
print("%d passed, %d failed" % (passed, len(results) - passed))
sys.exit(1 if passed != len(results) else 0)
