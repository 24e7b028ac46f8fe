#!/usr/bin/env python3
# Routing layers of signal and clock wires
#
# The specification puts signals on Metal1 to Metal5. This check walks every
# routed wire and via of every signal and clock net in the database and fails
# on any shape above the top layer. The top-level pins on the bond pads are
# not wires, and are listed apart: a pad ring puts each port on its bond pad.

import argparse
import collections
import sys

import odb

results = []


def check(name, good, detail):
    results.append(bool(good))
    print("%s %s: %s" % ("pass" if good else "FAIL", name, detail), flush=True)


def finish():
    passed = results.count(True)
    failed = results.count(False)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed or not results else 0)


parser = argparse.ArgumentParser(description="No signal or clock wire above the top routing layer")
parser.add_argument("database", nargs="?", default="build/flow/14_final.odb")
parser.add_argument("--top", default="Metal5", help="highest layer that a signal wire may use")
args = parser.parse_args()

print("signal layers: %s, top layer %s" % (args.database, args.top), flush=True)
db = odb.dbDatabase.create()
try:
    odb.read_db(db, args.database)
except Exception as error:
    check("database read", False, str(error))
    finish()
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    check("database read", False, "no block in %s" % args.database)
    finish()
tech = db.getTech()
top = tech.findLayer(args.top)
if top is None:
    check("top layer", False, "no layer %s in the technology" % args.top)
    finish()
top_level = top.getRoutingLevel()

# Walk the wires of every signal and clock net
nets = 0
routed = 0
shapes = 0
above = collections.Counter()
examples = []
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    nets += 1
    wire = net.getWire()
    if wire is None:
        continue
    routed += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is None:
            continue
        shapes += 1
        level = layer.getRoutingLevel()
        if kind in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if kind == odb.dbWireDecoder.TECH_VIA else None
            if via is not None and via.getTopLayer() is not None:
                level = via.getTopLayer().getRoutingLevel()
        if level > top_level:
            above[net.getName()] += 1
            if len(examples) < 5 and above[net.getName()] == 1:
                examples.append("%s on %s" % (net.getName(), layer.getName()))

check("nets read", nets > 0 and routed > 0, "%d signal and clock nets, %d with wires, %d wire segments and vias" % (nets, routed, shapes))
check("wires at or below %s" % args.top, not above,
      "none above" if not above else "%d nets above: %s" % (len(above), ", ".join(examples)))

# The ports' pins, listed for the record
port_layers = collections.Counter()
for bterm in block.getBTerms():
    if bterm.getNet() is None or bterm.getNet().getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            port_layers[box.getTechLayer().getName()] += 1
print("signal layers: port pins by layer: %s" % ", ".join("%s %d" % item for item in sorted(port_layers.items())))
finish()
