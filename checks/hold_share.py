#!/usr/bin/env python3
# Hold buffer share of the cell area

import argparse
import collections
import glob
import os
import re
import sys

import odb

LIMIT_PCT = 8.0
# Hold repair names each buffer it inserts hold1, hold2 and so on
HOLD_NAME = re.compile(r"(^|[./])hold\d+$")
DELAY_CELLS = re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*$")
TOOL_COUNT = re.compile(r"Inserted (\d+) hold buffers")

results = []


def check(name, good, detail):
    results.append(bool(good))
    print("%s %s: %s" % ("pass" if good else "FAIL", name, detail), flush=True)


def finish():
    passed = results.count(True)
    failed = results.count(False)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed or not results else 0)


parser = argparse.ArgumentParser(description="Share of the standard-cell area taken by hold buffers")
parser.add_argument("database", nargs="?", default="build/flow/14_final.odb")
parser.add_argument("--logs", default="build/flow/logs", help="folder of stage logs with the repair's own count")
args = parser.parse_args()

# Read the database
print("hold share: %s" % args.database, flush=True)
if not os.path.isfile(args.database):
    check("inputs", False, "no database %s" % args.database)
    finish()
database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()

# Sum the standard cells, without SRAMs, pads, fill and decap
cell_area = 0
hold_area = 0
hold_masters = collections.Counter()
named_other = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if not kind.startswith("CORE") or kind == "CORE_SPACER":
        continue
    area = master.getWidth() * master.getHeight()
    cell_area += area
    if HOLD_NAME.search(inst.getName()):
        if DELAY_CELLS.match(master.getName()):
            hold_area += area
            hold_masters[master.getName()] += 1
        else:
            named_other[master.getName()] += 1
units = block.getDbUnitsPerMicron() ** 2
count = sum(hold_masters.values())
print("hold share: hold buffers are buffer or delay cells named hold<N>, as hold repair names them", flush=True)
print("hold share: %s" % (", ".join("%d %s" % (n, m) for m, n in sorted(hold_masters.items())) or "none found"), flush=True)
check("standard cells", cell_area > 0, "%.0f um2" % (cell_area / units))
check("hold buffers identified", count > 0 and not named_other,
      "%d found%s" % (count, ", and hold-named cells that are no buffers: %s" % dict(named_other) if named_other else ""))

# Compare with the repair's own count where the flow's logs give one
reported = []
for path in sorted(glob.glob(os.path.join(args.logs, "*.log"))):
    reported += [int(n) for n in TOOL_COUNT.findall(open(path, errors="replace").read())]
if reported:
    check("count against the repair log", sum(reported) == count,
          "%d inserted by %d repair runs, %d in the database" % (sum(reported), len(reported), count))
else:
    print("hold share: no log in %s reports inserted hold buffers" % args.logs, flush=True)

# Judge the share
if cell_area > 0 and count > 0:
    share = 100.0 * hold_area / cell_area
    check("hold area share", share <= LIMIT_PCT, "%.2f%% (%.0f of %.0f um2), limit %.0f%%" % (
        share, hold_area / units, cell_area / units, LIMIT_PCT))
finish()
