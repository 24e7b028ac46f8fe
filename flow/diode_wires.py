#!/usr/bin/env python3
# Metal2 jumpers from SRAM diodes to the pins that they protect (a trial)
#
# A diode protects its gate while the lower metals are etched only if it
# joins the gate's pin on Metal1 or Metal2. The diodes stand on the vertical
# Metal2 track of the pin that they protect (flow/sram_diodes.tcl), but where
# the router reached the pin from Metal3 or Metal4, the diode joins it only
# through that metal. This script runs on the routed database after the ECO.
# For each such diode it adds a Metal2 wire to the diode's net, from the
# diode's own Via1 to the pin: onto the SRAM's Metal2 pin, or onto the Via1
# that the router put on the gate's pin. The wire is one to three straight
# segments on the Metal2 width, and is added only where every segment keeps
# the Metal2 spacing from all other nets' wires, special wires, pins and
# obstructions. The joins are then traced again as flow/diode_join.py traces
# them, and a diode that no jumper could reach is reported by name.
#
# It is not a stage of the flow: on run 8's ECO database it found room for 3
# of the 44 high joins, since the router had taken the Metal2 tracks between
# the other diodes and their pins (runs/run09.rst). 'make diode-wires-trial'
# runs it on build/flow/13_eco.odb into build/trial/.

import collections
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import diode_join  # noqa: E402

# Metal2 rules of the kit's technology LEF, in database units: width 0.20 um,
# spacing 0.21 um (0.24 um beside a wire of 0.39 um or wider). The check keeps
# the larger spacing everywhere.
WIDTH = 200
SPACING = 240
# A jog under an SRAM pin stands this far outside the SRAM's edge
JOG = 600
BIN = 5000


def level_of(layer):
    return layer.getRoutingLevel() if layer is not None and layer.getType() == "ROUTING" else 0


class Obstacles:
    """Metal2 rectangles by owner, binned on a grid"""

    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, box, owner):
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                self.bins[(bx, by)].append((box, owner))

    def clash(self, box, owner):
        """First rectangle of another owner within the spacing of box"""
        grown = (box[0] - SPACING, box[1] - SPACING, box[2] + SPACING, box[3] + SPACING)
        for bx in range(grown[0] // BIN, grown[2] // BIN + 1):
            for by in range(grown[1] // BIN, grown[3] // BIN + 1):
                for other, other_owner in self.bins.get((bx, by), ()):
                    if other_owner == owner and owner is not None:
                        continue
                    if (grown[0] < other[2] and other[0] < grown[2]
                            and grown[1] < other[3] and other[1] < grown[3]):
                        return other, other_owner
        return None


def collect_obstacles(block):
    obstacles = Obstacles()
    count = 0
    for net in block.getNets():
        owner = net.getId()
        for level, box, _ in diode_join.wire_shapes(net):
            if level == 2:
                obstacles.add(box, owner)
                count += 1
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()[:2]
                    for layer, box in diode_join.via_boxes(via, x, y):
                        if level_of(layer) == 2:
                            obstacles.add(box, owner)
                            count += 1
                elif level_of(sbox.getTechLayer()) == 2:
                    obstacles.add((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), owner)
                    count += 1
    by_master = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name not in by_master:
            pins = []
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for box in mpin.getGeometry():
                        if level_of(box.getTechLayer()) == 2:
                            pins.append((mterm.getName(), box))
            obs = [box for box in master.getObstructions() if level_of(box.getTechLayer()) == 2]
            by_master[name] = (pins, obs)
        pins, obs = by_master[name]
        for term, box in pins:
            iterm = inst.findITerm(term)
            net = iterm.getNet() if iterm is not None else None
            obstacles.add(placed(inst, box), net.getId() if net is not None else None)
            count += 1
        for box in obs:
            obstacles.add(placed(inst, box), None)
            count += 1
    return obstacles, count


def via1_points(net, iterm):
    """Points of the net's Via1 cuts that stand on the pin's Metal1"""
    boxes = [shape[1] for shape in diode_join.pin_shapes(iterm) if shape[0] == 1]
    points = []
    wire = net.getWire()
    if wire is None:
        return points
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.JUNCTION):
            point = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if point is not None and level_of(via.getBottomLayer()) == 1:
                x, y = point
                if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                    points.append((x, y))
    return points


def placed(inst, box):
    """Master box in the die's coordinates, in any orientation"""
    transform = inst.getTransform()
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for corner in corners:
        transform.apply(corner)
    xs = [corner.getX() for corner in corners]
    ys = [corner.getY() for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def segment_box(first, second):
    half = WIDTH // 2
    return (min(first[0], second[0]) - half, min(first[1], second[1]) - half,
            max(first[0], second[0]) + half, max(first[1], second[1]) + half)


def sram_edge(block, iterm):
    """y of the SRAM edge that holds the pin, and the side (-1 below, 1 above)"""
    box = iterm.getInst().getBBox()
    pin = iterm.getBBox()
    centre = (pin.yMin() + pin.yMax()) // 2
    if centre - box.yMin() < box.yMax() - centre:
        return box.yMin(), -1
    return box.yMax(), 1


def paths(block, start, iterm, kind):
    """Candidate polylines from the diode's Via1 to the protected pin"""
    if kind == "input":
        pin = iterm.getBBox()
        target = ((pin.xMin() + pin.xMax()) // 2, (pin.yMin() + pin.yMax()) // 2)
        edge, side = sram_edge(block, iterm)
        jog = edge + side * JOG
        # The pin is 0.26 um wide: a wire within 30 nm of its centre lands on it
        options = [[start, (start[0], target[1])]] if abs(start[0] - target[0]) <= 30 else []
        options.append([start, (start[0], jog), (target[0], jog), target])
        return options
    options = []
    for target in via1_points(iterm.getNet(), iterm):
        if start[0] == target[0] or start[1] == target[1]:
            options.append([start, target])
        else:
            options.append([start, (start[0], target[1]), target])
            options.append([start, (target[0], start[1]), target])
    return sorted(options, key=lambda points: sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])))


def add_wire(net, layer, points):
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    for x, y in points:
        encoder.addPoint(x, y)
    encoder.end()


def main():
    source = os.environ["STAGE_INPUT"]
    target = os.environ["STAGE_OUTPUT"]
    report_path = os.path.join(os.environ["FLOW_DIR"], "reports", "13_joins.rpt")
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    tech = database.getTech()
    layers = {layer.getRoutingLevel(): layer for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    top_level = max(layers)
    metal2 = layers[2]
    if metal2.getName() != "Metal2" or block.getDbUnitsPerMicron() != 1000:
        raise SystemExit("diode wires: expected Metal2 at level 2 and 1000 units a micron")
    print("diode wires: read %s" % source, flush=True)

    diodes = [inst for inst in block.getInsts() if diode_join.DIODE_NAME.match(inst.getName())]
    pairs = [pair for pair in diode_join.protected_pins(block, diodes) if pair[1] is not None]
    high = []
    for diode, iterm, kind in pairs:
        term = diode.findITerm("A")
        level = diode_join.join_level(term.getNet(), term, iterm, top_level)
        if level is None or level > diode_join.LOW_LEVEL:
            high.append((diode, iterm, kind))
    print("diode wires: %d diodes paired, %d join above Metal2" % (len(pairs), len(high)), flush=True)

    obstacles, count = collect_obstacles(block)
    print("diode wires: %d Metal2 shapes read" % count, flush=True)

    added = []
    missed = []
    for diode, iterm, kind in high:
        term = diode.findITerm("A")
        net = term.getNet()
        starts = via1_points(net, term)
        reason = "no Via1 on the diode"
        done = False
        for start in starts:
            for points in paths(block, start, iterm, kind):
                boxes = [segment_box(a, b) for a, b in zip(points, points[1:])]
                clash = None
                for box in boxes:
                    clash = obstacles.clash(box, net.getId())
                    if clash:
                        break
                if clash:
                    other = clash[1]
                    reason = "blocked at (%.2f, %.2f)%s" % (
                        clash[0][0] / 1000, clash[0][1] / 1000,
                        " by another net" if other is not None else " by an obstruction")
                    continue
                add_wire(net, metal2, points)
                for box in boxes:
                    obstacles.add(box, net.getId())
                added.append((diode.getName(), kind, len(points) - 1,
                              sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])) / 1000))
                done = True
                break
            if done:
                break
        if not starts and kind == "input":
            reason = "no Via1 on the diode"
        if not done:
            missed.append((diode.getName(), kind, "%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName()), reason))

    # Trace the joins again
    still = 0
    for diode, iterm, kind in high:
        term = diode.findITerm("A")
        level = diode_join.join_level(term.getNet(), term, iterm, top_level)
        if level is None or level > diode_join.LOW_LEVEL:
            still += 1
    lines = ["diodes_paired %d" % len(pairs), "high_before %d" % len(high), "jumpers %d" % len(added),
             "high_after %d" % still]
    lines += ["jumper %s %s segments %d length_um %.2f" % item for item in added]
    lines += ["missed %s %s %s: %s" % item for item in missed]
    os.makedirs(os.path.dirname(report_path), exist_ok=True)
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines[:4]:
        print("figures: 13_joins %s" % line, flush=True)
    for item in missed:
        print("diode wires: missed %s (%s) to %s: %s" % item, flush=True)
    if still != len(high) - len(added):
        raise SystemExit("diode wires: %d jumpers added but %d joins still high of %d" % (len(added), still, len(high)))
    odb.write_db(database, target)
    print("diode wires: wrote %s" % target, flush=True)


if __name__ == "__main__":
    main()
