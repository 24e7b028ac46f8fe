#!/usr/bin/env python3
# Metal2 jumpers from SRAM diodes to their pins
#
# A diode protects its gate while the lower metals are etched only if it
# joins the gate's pin on Metal1 or Metal2. Where the router reached the pin
# from Metal3 or Metal4, the diode joins it only through that metal. For each
# such diode this script adds Metal2 to the diode's net: a jumper of one to
# four straight segments from the diode's Via1 to the pin (onto the SRAM's
# Metal2 pin, or onto the Via1 that the router put on the gate's pin), or a
# Metal2 copy of the Metal3 jogs between the diode's Metal2 and the pin's.
# In join mode a wire is added only where it keeps the Metal2 spacing from
# every other net's wires, special wires, pins and obstructions. In clear
# mode a jumper may also cross signal nets; their names are written out, and
# flow/diode_joins.tcl removes their wires for the detailed router. The joins
# are then traced again as flow/diode_join.py traces them, and a diode that
# no wire could reach is reported by name.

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
# A detour stands this many Metal2 pitches beside the diode, clear of a
# supply via stack (1.93 um wide) on the straight path
PITCH = 480
DETOUR_TRACKS = (3, 4, 5, 6)
# A bridge copies a Metal3 jog of at most this length onto Metal2, within
# this distance of the diode
BRIDGE_LENGTH = 10000
BRIDGE_REACH = 40000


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

    def clashes(self, box, owner):
        """Every rectangle of another owner within the spacing of box"""
        found = []
        grown = (box[0] - SPACING, box[1] - SPACING, box[2] + SPACING, box[3] + SPACING)
        for bx in range(grown[0] // BIN, grown[2] // BIN + 1):
            for by in range(grown[1] // BIN, grown[3] // BIN + 1):
                for other, other_owner in self.bins.get((bx, by), ()):
                    if other_owner == owner and owner is not None:
                        continue
                    if (grown[0] < other[2] and other[0] < grown[2]
                            and grown[1] < other[3] and other[1] < grown[3]):
                        found.append((other, other_owner))
        return found


    def notch(self, box, owner):
        """A shape of the same owner that leaves a gap under the spacing

        The gap may lie beside box, or between two of the owner's shapes
        that box crosses and that stand out of it on one side, such as two
        via pads wider than the wire. Returns one such shape, or None.
        """
        grown = (box[0] - SPACING, box[1] - SPACING, box[2] + SPACING, box[3] + SPACING)
        crossed = []
        for bx in range(grown[0] // BIN, grown[2] // BIN + 1):
            for by in range(grown[1] // BIN, grown[3] // BIN + 1):
                for other, other_owner in self.bins.get((bx, by), ()):
                    if other_owner != owner:
                        continue
                    if not (grown[0] < other[2] and other[0] < grown[2]
                            and grown[1] < other[3] and other[1] < grown[3]):
                        continue
                    if diode_join.touching(box, other):
                        crossed.append(other)
                    else:
                        return other
        upright = box[3] - box[1] >= box[2] - box[0]
        for side in (0, 1):
            if upright:
                spans = sorted((other[1], other[3]) for other in crossed
                               if (other[0] < box[0] if side == 0 else other[2] > box[2]))
            else:
                spans = sorted((other[0], other[2]) for other in crossed
                               if (other[1] < box[1] if side == 0 else other[3] > box[3]))
            for first, second in zip(spans, spans[1:]):
                if 0 < second[0] - first[1] < SPACING:
                    return box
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
        # Round a supply via stack on a track a few pitches aside
        for tracks in DETOUR_TRACKS:
            for sign in (-1, 1):
                aside = start[0] + sign * tracks * PITCH
                options.append([start, (aside, start[1]), (aside, jog), (target[0], jog), target])
        return options
    options = []
    for target in via1_points(iterm.getNet(), iterm):
        if start[0] == target[0] or start[1] == target[1]:
            options.append([start, target])
        else:
            options.append([start, (start[0], target[1]), target])
            options.append([start, (target[0], start[1]), target])
        for tracks in DETOUR_TRACKS:
            for sign in (-1, 1):
                aside = start[0] + sign * tracks * PITCH
                options.append([start, (aside, start[1]), (aside, target[1]), target])
    return sorted(options, key=path_length)


def bridges(net, near):
    """Metal2 copies of the net's Metal3 jogs near a point

    A jog is the stretch of a Metal3 segment between two of its Via2 cuts.
    Each is (points, box): the jog's two ends and its Metal2 box.
    """
    shapes = diode_join.wire_shapes(net)
    levels = collections.defaultdict(set)
    tops = {}
    for level, box, group in shapes:
        if group is not None:
            levels[group].add(level)
            if level == 3:
                tops[group] = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
    cuts = [tops[group] for group in tops if levels[group] == {2, 3}]
    half = WIDTH // 2
    options = set()
    for level, box, group in shapes:
        if level != 3 or group is not None:
            continue
        if box[2] - box[0] >= box[3] - box[1]:
            centre = (box[1] + box[3]) // 2
            ends = sorted(x for x, y in cuts if y == centre and box[0] <= x <= box[2])
            stops = [(x, centre) for x in ends]
        else:
            centre = (box[0] + box[2]) // 2
            ends = sorted(y for x, y in cuts if x == centre and box[1] <= y <= box[3])
            stops = [(centre, y) for y in ends]
        for first, second in zip(stops, stops[1:]):
            length = abs(first[0] - second[0]) + abs(first[1] - second[1])
            if length == 0 or length > BRIDGE_LENGTH:
                continue
            if abs(first[0] - near[0]) + abs(first[1] - near[1]) > BRIDGE_REACH:
                continue
            options.add(((first, second), segment_box(first, second)))
    return sorted(options)


def add_wire(net, layer, points):
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    for x, y in points:
        encoder.addPoint(x, y)
    encoder.end()


def high_joins(block, pairs, top_level):
    high = []
    for diode, iterm, kind in pairs:
        term = diode.findITerm("A")
        level = diode_join.join_level(term.getNet(), term, iterm, top_level)
        if level is None or level > diode_join.LOW_LEVEL:
            high.append((diode, iterm, kind))
    return high


def bridge(net, term, iterm, diode, obstacles, top_level):
    """Clear Metal2 copies of Metal3 jogs that join the diode low, or None"""
    near = diode_join.centre(diode.getBBox())
    options = [option for option in bridges(net, near)
               if not obstacles.clash(option[1], net.getId()) and not obstacles.notch(option[1], net.getId())]
    if not options:
        return None
    level = diode_join.join_level(net, term, iterm, top_level, [(2, box, None) for _, box in options])
    if level is None or level > diode_join.LOW_LEVEL:
        return None
    kept = list(options)
    for option in list(kept):
        trial = [(2, box, None) for points, box in kept if (points, box) != option]
        level = diode_join.join_level(net, term, iterm, top_level, trial)
        if level is not None and level <= diode_join.LOW_LEVEL:
            kept.remove(option)
    return kept


def path_length(points):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


def main():
    source = os.environ["STAGE_INPUT"]
    target = os.environ["STAGE_OUTPUT"]
    mode = os.environ.get("DIODE_WIRES_MODE", "join")
    if mode not in ("join", "clear"):
        raise SystemExit("diode wires: unknown mode %s" % mode)
    report_path = os.environ.get("DIODE_WIRES_REPORT",
                                 os.path.join(os.environ["FLOW_DIR"], "reports", "13_joins_%s.rpt" % mode))
    report_name = os.path.splitext(os.path.basename(report_path))[0]
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    tech = database.getTech()
    layers = {layer.getRoutingLevel(): layer for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    top_level = max(layers)
    metal2 = layers[2]
    if metal2.getName() != "Metal2" or block.getDbUnitsPerMicron() != 1000:
        raise SystemExit("diode wires: expected Metal2 at level 2 and 1000 units a micron")
    print("diode wires: read %s, mode %s" % (source, mode), flush=True)

    diodes = [inst for inst in block.getInsts() if diode_join.DIODE_NAME.match(inst.getName())]
    pairs = [pair for pair in diode_join.protected_pins(block, diodes) if pair[1] is not None]
    high = high_joins(block, pairs, top_level)
    print("diode wires: %d diodes paired, %d join above Metal2" % (len(pairs), len(high)), flush=True)

    # Nets left as they are
    # DIODE_WIRES_SKIP_NETS names a file of nets that get no wire here.
    skip_path = os.environ.get("DIODE_WIRES_SKIP_NETS", "")
    skip_nets = set()
    if skip_path:
        with open(skip_path) as listing:
            skip_nets = {line.strip() for line in listing if line.strip()}
        print("diode wires: %d nets left as they are, from %s" % (len(skip_nets), skip_path), flush=True)
    skipped = [(diode, iterm, kind) for diode, iterm, kind in high
               if diode.findITerm("A").getNet().getName() in skip_nets]
    high_all = high
    high = [item for item in high if item not in skipped]

    obstacles, count = collect_obstacles(block)
    print("diode wires: %d Metal2 shapes read" % count, flush=True)

    # Nets that keep their wires
    # In clear mode a jumper may cross other signal nets, whose wires the
    # stage then removes for the detailed router. Supply and clock nets,
    # pins, obstructions and every net that gets a jumper stay as they are.
    fixed = {iterm.getNet().getId() for _, iterm, _ in high_all}
    blockers = {}

    added = []
    missed = [(diode.getName(), kind, "%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName()),
               "its net is left as it is") for diode, iterm, kind in skipped]
    wired_nets = set()
    for diode, iterm, kind in high:
        term = diode.findITerm("A")
        net = term.getNet()
        starts = via1_points(net, term)
        reason = "no Via1 on the diode"
        done = False

        # Jumper clear of every other net
        for start in starts:
            for points in paths(block, start, iterm, kind):
                boxes = [segment_box(a, b) for a, b in zip(points, points[1:])]
                clash = None
                for box in boxes:
                    clash = obstacles.clash(box, net.getId())
                    if clash:
                        break
                    same = obstacles.notch(box, net.getId())
                    if same:
                        clash = (same, net.getId())
                        break
                if clash:
                    reason = "blocked at (%.2f, %.2f) by %s" % (
                        clash[0][0] / 1000, clash[0][1] / 1000,
                        "an obstruction" if clash[1] is None else odb.dbNet.getNet(block, clash[1]).getName())
                    continue
                add_wire(net, metal2, points)
                for box in boxes:
                    obstacles.add(box, net.getId())
                added.append((diode.getName(), kind, "jumper", len(points) - 1, path_length(points) / 1000))
                done = True
                break
            if done:
                break

        # Bridge the router's Metal3 jogs on Metal2
        # Where the diode's Metal2 and the pin's Metal2 are joined only by
        # short Metal3 segments, a Metal2 copy of those segments joins them
        # low. Only copies clear of every other net are tried, and only those
        # that the join needs are kept.
        if not done:
            kept = bridge(net, term, iterm, diode, obstacles, top_level)
            if kept:
                for points, box in kept:
                    add_wire(net, metal2, points)
                    obstacles.add(box, net.getId())
                added.append((diode.getName(), kind, "bridge", len(kept),
                              sum(path_length(points) for points, _ in kept) / 1000))
                done = True

        # Jumper across signal nets that are routed again
        if not done and mode == "clear":
            for start in starts:
                for points in paths(block, start, iterm, kind):
                    boxes = [segment_box(a, b) for a, b in zip(points, points[1:])]
                    if any(obstacles.notch(box, net.getId()) for box in boxes):
                        continue
                    owners = set()
                    for box in boxes:
                        owners |= {owner for _, owner in obstacles.clashes(box, net.getId())}
                    nets = [odb.dbNet.getNet(block, owner) if owner is not None else None for owner in owners]
                    if any(other is None or other.getId() in fixed or other.isSpecial()
                           or other.getSigType() != "SIGNAL" for other in nets):
                        continue
                    add_wire(net, metal2, points)
                    for box in boxes:
                        obstacles.add(box, net.getId())
                    for other in nets:
                        blockers[other.getName()] = other
                    added.append((diode.getName(), kind, "jumper across %d nets" % len(nets),
                                  len(points) - 1, path_length(points) / 1000))
                    done = True
                    break
                if done:
                    break
            if not done:
                reason = "%s; every path crosses a supply, clock or jumpered net, a pin or an obstruction" % reason
        if done:
            wired_nets.add(net.getName())
        else:
            missed.append((diode.getName(), kind, "%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName()), reason))

    # Trace the joins again
    still = len(high_joins(block, [(diode, iterm, kind) for diode, iterm, kind in high_all], top_level))
    lines = ["diodes_paired %d" % len(pairs), "high_before %d" % len(high_all), "wires_added %d" % len(added),
             "high_after %d" % still, "nets_to_route %d" % len(blockers)]
    lines += ["added %s %s %s segments %d length_um %.2f" % item for item in added]
    lines += ["missed %s %s %s: %s" % item for item in missed]
    os.makedirs(os.path.dirname(report_path), exist_ok=True)
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")

    # The nets that got a wire, for a check of their extraction
    nets_path = os.environ.get("DIODE_WIRES_NETS", "")
    if nets_path:
        with open(nets_path, "w") as listing:
            listing.write("".join("%s\n" % name for name in sorted(wired_nets)))
    for line in lines[:5]:
        print("figures: %s %s" % (report_name, line), flush=True)
    for item in missed:
        print("diode wires: missed %s (%s) to %s: %s" % item, flush=True)
    if still != len(high_all) - len(added):
        raise SystemExit("diode wires: %d wires added but %d joins still high of %d" % (len(added), still, len(high_all)))

    # Name the nets for the detailed router
    if mode == "clear":
        with open(os.environ["DIODE_WIRES_BLOCKERS"], "w") as listing:
            for name in sorted(blockers):
                listing.write(name + "\n")
    odb.write_db(database, target)
    print("diode wires: wrote %s" % target, flush=True)


if __name__ == "__main__":
    main()
