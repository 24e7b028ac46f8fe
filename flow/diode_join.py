#!/usr/bin/env python3
# SRAM diode joins

import argparse
import collections
import os
import re
import sys

import odb

DIODE_NAME = re.compile(r"^sram_diode_\d+$")
DIODE_MASTER = "sg13g2_antennanp"
LOW_LEVEL = 2

results = []


def check(name, good, detail):
    results.append(bool(good))
    print("%s %s: %s" % ("pass" if good else "FAIL", name, detail), flush=True)


def finish():
    passed = results.count(True)
    failed = results.count(False)
    print("%d passed, %d failed" % (passed, failed), flush=True)
    sys.exit(1 if failed or not results else 0)


class Joins:
    """Union-find over shape indices"""

    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def union(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def touching(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


def via_boxes(via, x, y):
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer.getType() == "ROUTING":
            boxes.append((layer, (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
    return boxes


def wire_shapes(net):
    """Metal shapes of the net's wire as (level, box, via group)

    Patches are left out: they lie on a segment or via that is read.
    """
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    group = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.JUNCTION):
            layer = decoder.getLayer()
            point = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            half = layer.getWidth() // 2
            if point is None:
                shapes.append((layer.getRoutingLevel(), (x - half, y - half, x + half, y + half), None))
            else:
                shapes.append((layer.getRoutingLevel(), (min(x, point[0]) - half, min(y, point[1]) - half,
                                                         max(x, point[0]) + half, max(y, point[1]) + half), None))
            point = (x, y)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            group += 1
            for via_layer, box in via_boxes(via, *point):
                shapes.append((via_layer.getRoutingLevel(), box, group))
            layer = decoder.getLayer()
    return shapes


def placed(inst, box):
    """Master box in the die's coordinates"""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    origin = inst.getBBox()
    x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    if orient not in ("R0", "MX", "MY", "R180"):
        raise ValueError("%s: orientation %s" % (inst.getName(), orient))
    return (origin.xMin() + x1, origin.yMin() + y1, origin.xMin() + x2, origin.yMin() + y2)


def pin_shapes(iterm):
    shapes = []
    for pin in iterm.getMTerm().getMPins():
        for box in pin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            shapes.append((layer.getRoutingLevel(), placed(iterm.getInst(), box), None))
    return shapes


def join_level(net, diode_term, protected_term, top_level, extra=()):
    """Lowest top metal level through which the two pins are joined, or None

    extra holds shapes to count as if they were part of the net's wire.
    """
    shapes = wire_shapes(net) + list(extra)
    owners = {}
    for iterm in net.getITerms():
        for shape in pin_shapes(iterm):
            owners.setdefault(iterm.getId(), []).append(len(shapes))
            shapes.append(shape)
    group_levels = collections.defaultdict(int)
    for shape in shapes:
        if shape[2] is not None:
            group_levels[shape[2]] = max(group_levels[shape[2]], shape[0])
    for level in range(1, top_level + 1):
        kept = {index for index, shape in enumerate(shapes) if shape[0] <= level
                and (shape[2] is None or group_levels[shape[2]] <= level)}
        joins = Joins(len(shapes))
        groups = {}
        by_level = collections.defaultdict(list)
        for index in sorted(kept):
            level_of, box, group = shapes[index]
            if group is not None:
                if group in groups:
                    joins.union(index, groups[group])
                groups[group] = index
            by_level[level_of].append(index)
        for members in by_level.values():
            members.sort(key=lambda index: shapes[index][1][0])
            for position, index in enumerate(members):
                box = shapes[index][1]
                for other in members[position + 1:]:
                    if shapes[other][1][0] > box[2]:
                        break
                    if touching(box, shapes[other][1]):
                        joins.union(index, other)
        diode_roots = {joins.find(index) for index in owners.get(diode_term.getId(), []) if index in kept}
        protected_roots = {joins.find(index) for index in owners.get(protected_term.getId(), []) if index in kept}
        if diode_roots & protected_roots:
            return level
    return None


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def protected_pins(block, diodes):
    """Pair each SRAM diode with the pin that it protects"""
    pairs = []
    by_net = collections.defaultdict(list)
    for diode in diodes:
        by_net[diode.findITerm("A").getNet()].append(diode)
    for net, members in by_net.items():
        if net is None:
            pairs += [(diode, None, "unconnected") for diode in members]
            continue
        terms = [iterm for iterm in net.getITerms() if iterm.getInst().getMaster().getName() != DIODE_MASTER]
        sram_inputs = [iterm for iterm in terms if iterm.getInst().getMaster().isBlock() and iterm.isInputSignal()]
        sram_outputs = [iterm for iterm in terms if iterm.getInst().getMaster().isBlock() and iterm.isOutputSignal()]
        if sram_inputs:
            kind = "input"
            candidates = sram_inputs
        elif sram_outputs:
            kind = "gate"
            candidates = [iterm for iterm in terms if iterm.isInputSignal() and not iterm.getInst().getMaster().isBlock()]
        else:
            pairs += [(diode, None, "no SRAM pin on its net") for diode in members]
            continue
        # Nearest pin first, each gate taken once
        options = sorted((distance(centre(diode.getBBox()), centre(iterm.getBBox())), diode.getName(), diode, iterm)
                         for diode in members for iterm in candidates)
        taken_diodes = set()
        taken_pins = set()
        for _, _, diode, iterm in options:
            if diode.getName() in taken_diodes or (kind == "gate" and iterm.getId() in taken_pins):
                continue
            taken_diodes.add(diode.getName())
            taken_pins.add(iterm.getId())
            pairs.append((diode, iterm, kind))
        pairs += [(diode, None, "no %s pin left on its net" % kind) for diode in members if diode.getName() not in taken_diodes]
    return pairs


def sram_side(block, diode):
    """Nearest SRAM and the diode's distance from its edge in um"""
    best = None
    x, y = centre(diode.getBBox())
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        dx = max(box.xMin() - x, 0, x - box.xMax())
        dy = max(box.yMin() - y, 0, y - box.yMax())
        if best is None or dx + dy < best[0]:
            best = (dx + dy, inst.getName())
    return best[1], best[0] / block.getDbUnitsPerMicron()


def main():
    parser = argparse.ArgumentParser(description="Layer through which each SRAM diode joins the pin that it protects")
    parser.add_argument("database", nargs="?", default="build/flow/14_final.odb")
    parser.add_argument("--list", type=int, default=20, help="high joins to list")
    args = parser.parse_args()

    # Read the database
    print("diode join: %s" % args.database, flush=True)
    if not os.path.isfile(args.database):
        check("inputs", False, "no database %s" % args.database)
        finish()
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    tech = database.getTech()
    levels = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    top_level = max(levels)

    # Find the SRAM diodes
    diodes = [inst for inst in block.getInsts() if DIODE_NAME.match(inst.getName())]
    strays = [inst.getName() for inst in diodes if inst.getMaster().getName() != DIODE_MASTER]
    check("SRAM diodes found", diodes and not strays,
          "%d named sram_diode_<N>%s" % (len(diodes), ", not %s: %s" % (DIODE_MASTER, strays[:5]) if strays else ""))
    if not diodes:
        finish()

    # Join each diode to its pin
    pairs = protected_pins(block, diodes)
    unpaired = [(diode.getName(), reason) for diode, iterm, reason in pairs if iterm is None]
    check("each diode on a protected pin's net", not unpaired,
          "%d of %d paired%s" % (len(pairs) - len(unpaired), len(pairs), ", unpaired: %s" % unpaired[:5] if unpaired else ""))
    print("diode join: tracing %d joins through the routed wires" % (len(pairs) - len(unpaired)), flush=True)
    tally = collections.Counter()
    places = collections.Counter()
    high = []
    for diode, iterm, kind in pairs:
        if iterm is None:
            continue
        net = diode.findITerm("A").getNet()
        level = join_level(net, diode.findITerm("A"), iterm, top_level)
        name = levels.get(level, "not joined")
        tally[(kind, name)] += 1
        if level is None or level > LOW_LEVEL:
            sram, gap = sram_side(block, diode)
            places[(kind, sram)] += 1
            high.append((diode.getName(), kind, "%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName()),
                         name, centre(iterm.getBBox()), centre(diode.getBBox()), gap))

    # Report the joins by kind and layer
    for (kind, name), count in sorted(tally.items()):
        print("diode join: %-5s %-10s %d" % (kind, name, count), flush=True)
    for (kind, sram), count in sorted(places.items()):
        print("diode join: high %-5s near %s: %d" % (kind, sram, count), flush=True)
    units = block.getDbUnitsPerMicron()
    for name, kind, pin, layer, pin_at, diode_at, gap in high[:args.list]:
        print("diode join: %s (%s) to %s through %s, pin at (%.2f, %.2f), diode at (%.2f, %.2f), %.1f um from the SRAM" % (
            name, kind, pin, layer, pin_at[0] / units, pin_at[1] / units, diode_at[0] / units, diode_at[1] / units, gap), flush=True)
    low = sum(count for (kind, name), count in tally.items() if name in [levels[level] for level in range(1, LOW_LEVEL + 1)])
    check("joins on %s or below" % levels[LOW_LEVEL], not high and low > 0,
          "%d low, %d through a higher metal or not joined" % (low, len(high)))
    finish()


if __name__ == "__main__":
    main()
