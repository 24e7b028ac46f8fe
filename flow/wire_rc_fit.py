#!/usr/bin/env python3
# Wire parasitics fit to extraction

import argparse
import sys

import numpy
import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

parser = argparse.ArgumentParser(description="Fit per-layer R and C per micrometre to an extracted SPEF")
parser.add_argument("database", help="routed database")
parser.add_argument("spef", help="SPEF of that database at nominal RC")
parser.add_argument("--shortest", type=float, default=100.0, help="shortest net taken, in um")
args = parser.parse_args()


# Read each net's total capacitance (pF) and the sum of its resistors (ohm)
def read_spef(path):
    nets = {}
    names = {}
    ohms = 1.0
    section = None
    name = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                ohms = float(value) * (1000.0 if unit == "KOHM" else 1.0)
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1]).replace("\\", "")
                nets[name] = [float(words[2]), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                section = None
            elif section == "names" and line.startswith("*"):
                words = line.split(None, 1)
                if len(words) == 2:
                    names[words[0]] = words[1].strip()
                else:
                    section = None
            elif section == "res":
                words = line.split()
                if len(words) >= 4:
                    nets[name][1] += float(words[3]) * ohms
    if not nets:
        sys.exit("wire rc fit: no nets in %s" % path)
    return nets


# Measure each routed net's length on each layer and its vias
def routed_lengths(block):
    decoder_ops = odb.dbWireDecoder
    lengths = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        per_layer = {}
        vias = 0
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        previous = None
        layer = None
        while True:
            op = decoder.next()
            if op == decoder_ops.END_DECODE:
                break
            if op in (decoder_ops.PATH, decoder_ops.JUNCTION, decoder_ops.SHORT, decoder_ops.VWIRE):
                layer = decoder.getLayer().getName()
                previous = None
            elif op in (decoder_ops.POINT, decoder_ops.POINT_EXT):
                point = decoder.getPoint()[:2]
                if previous is not None:
                    step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    per_layer[layer] = per_layer.get(layer, 0.0) + step / 1000.0
                previous = point
            elif op in (decoder_ops.VIA, decoder_ops.TECH_VIA):
                vias += 1
                layer = decoder.getLayer().getName() if decoder.getLayer() else None
        lengths[net.getName().replace("\\", "")] = (per_layer, vias)
    return lengths


print("wire rc fit: reading %s" % args.database, flush=True)
database = odb.dbDatabase.create()
odb.read_db(database, args.database)
lengths = routed_lengths(database.getChip().getBlock())
print("wire rc fit: %d routed nets" % len(lengths), flush=True)
print("wire rc fit: reading %s" % args.spef, flush=True)
extracted = read_spef(args.spef)

# Fit C and R against the lengths per layer and the via count
rows = []
capacitances = []
resistances = []
for name, (per_layer, vias) in lengths.items():
    if name not in extracted or sum(per_layer.values()) < args.shortest:
        continue
    rows.append([per_layer.get(layer, 0.0) for layer in LAYERS] + [vias])
    capacitances.append(extracted[name][0])
    resistances.append(extracted[name][1])
if len(rows) < 100:
    sys.exit("wire rc fit: only %d nets of %.0f um and over" % (len(rows), args.shortest))
rows = numpy.array(rows)
capacitance_fit = numpy.linalg.lstsq(rows, numpy.array(capacitances), rcond=None)[0]
resistance_fit = numpy.linalg.lstsq(rows, numpy.array(resistances), rcond=None)[0]
error = numpy.abs(rows @ capacitance_fit - capacitances) / numpy.array(capacitances)

print("wire rc fit: %d nets of %.0f um and over" % (len(rows), args.shortest))
print("%-8s %12s %12s" % ("layer", "ohm/um", "fF/um"))
for index, layer in enumerate(LAYERS):
    print("%-8s %12.3f %12.4f" % (layer, resistance_fit[index], 1000.0 * capacitance_fit[index]))
print("%-8s %12.2f %12.4f" % ("via", resistance_fit[-1], 1000.0 * capacitance_fit[-1]))
print("wire rc fit: capacitance error per net, median %.1f%%, 90th percentile %.1f%%"
      % (100.0 * numpy.median(error), 100.0 * numpy.percentile(error, 90)))
