#!/usr/bin/env python3
# Hold buffer share of the cell area

import argparse
import collections
import os
import re
import sys

import odb

LIMIT_PCT = 8.0
# Stage databases in flow order, each with the script that made it
STAGES = [
    ("10_repair", "repair_timing"),
    ("11_cts", "clock_tree"),
    ("12_groute", "global_route"),
    ("13_droute", "detail_route"),
    ("13_antenna", "antenna"),
    ("13_joins", "diode_joins"),
    ("13_eco", "eco"),
    ("14_final", "final"),
]
HOLD_NAME = re.compile(r"(^|[./])hold\d+$")
DELAY_CELLS = re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*$")
HOLD_REPAIR = re.compile(r"^\s*repair_timing\b[^\n]*-hold\b", re.M)
TOOL_COUNT = re.compile(r"Inserted (\d+) hold buffers")

results = []


def check(name, good, detail):
    results.append(bool(good))
    print("%s %s: %s" % ("pass" if good else "FAIL", name, detail), flush=True)


def finish():
    passed = results.count(True)
    failed = results.count(False)
    print("%d passed, %d failed" % (passed, failed), flush=True)
    sys.exit(1 if failed or not results else 0)


def hold_named(path):
    """Cells named hold<N> with their masters, and the block's core cells"""
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    named = {}
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if not kind.startswith("CORE") or kind == "CORE_SPACER":
            continue
        cells.append((inst.getName(), master.getName(), master.getWidth() * master.getHeight()))
        if HOLD_NAME.search(inst.getName()):
            named[inst.getName()] = master.getName()
    units = block.getDbUnitsPerMicron() ** 2
    return named, cells, units


parser = argparse.ArgumentParser(description="Share of the standard-cell area taken by hold buffers")
parser.add_argument("database", nargs="?", default="build/flow/14_final.odb")
parser.add_argument("--flow", help="folder of the stage databases (default: the database's folder)")
parser.add_argument("--logs", help="folder of the stage logs (default: logs in the flow folder)")
parser.add_argument("--scripts", default="flow", help="folder of the stage scripts")
args = parser.parse_args()
flow = args.flow or os.path.dirname(args.database) or "."
logs = args.logs or os.path.join(flow, "logs")

# Find the stages that repair hold
# Hold repair names each buffer it inserts hold<N>, as other repairs may too,
# so a hold buffer is a buffer or delay cell so named that first appears in
# the database of a stage whose script runs repair_timing -hold.
print("hold share: %s, stage databases in %s" % (args.database, flow), flush=True)
missing = [path for path in [args.database] + [os.path.join(flow, name + ".odb") for name, _ in STAGES]
           + [os.path.join(args.scripts, script + ".tcl") for _, script in STAGES] if not os.path.isfile(path)]
check("inputs", not missing, "missing %s" % missing if missing else "final database, %d stage databases and scripts" % len(STAGES))
if missing:
    finish()
repairing = [name for name, script in STAGES if HOLD_REPAIR.search(open(os.path.join(args.scripts, script + ".tcl")).read())]
print("hold share: hold repair runs in %s" % ", ".join(repairing), flush=True)
check("stages with hold repair", repairing, "%d found" % len(repairing))

# Trace each hold-named cell to the stage where it first appears
born = {}
strays = collections.defaultdict(list)
inserted = collections.Counter()
removed = collections.Counter()
previous = {}
for name, _ in STAGES:
    named, _, _ = hold_named(os.path.join(flow, name + ".odb"))
    new = sorted(set(named) - set(previous))
    gone = set(previous) - set(named)
    for cell in new:
        if name in repairing and DELAY_CELLS.match(named[cell]):
            born[cell] = name
            inserted[name] += 1
        else:
            strays[name].append("%s (%s)" % (cell, named[cell]))
    for cell in gone:
        if cell in born:
            removed[name] += 1
    print("hold share: %s has %d hold-named cells, %d new, %d gone" % (name, len(named), len(new), len(gone)), flush=True)
    previous = named
check("hold-named cells only from hold repair", not strays,
      "; ".join("%s: %d new outside hold repair, such as %s" % (name, len(cells), cells[0]) for name, cells in strays.items())
      or "every one first appears as a buffer or delay cell in a hold repair stage")

# Compare with the repair's own line in each stage's log
# The line can fall short of the database: at global route in run 5 it gave
# 6 where the stage added 100 delay cells named hold16886 to hold16989, each
# in a register's data or scan path. The database is taken as the count, and
# a log that claims more cells than the stage added fails.
for name in repairing:
    path = os.path.join(logs, name + ".log")
    if not os.path.isfile(path):
        check("%s repair log" % name, False, "no log %s" % path)
        continue
    reported = sum(int(count) for count in TOOL_COUNT.findall(open(path, errors="replace").read()))
    check("%s repair log" % name, reported <= inserted[name],
          "%d added to the database, %d reported by the repair%s" % (
              inserted[name], reported, ", which undercounts" if reported < inserted[name] else ""))

# Sum the standard cells of the final database, without fill and decap
named, cells, units = hold_named(args.database)
cell_area = sum(area for _, _, area in cells)
hold_area = 0
hold_masters = collections.Counter()
unknown = []
for cell, master, area in cells:
    if cell not in named:
        continue
    if cell not in born:
        unknown.append(cell)
    elif DELAY_CELLS.match(master):
        hold_area += area
        hold_masters[master] += 1
    else:
        unknown.append("%s (%s)" % (cell, master))
count = sum(hold_masters.values())
print("hold share: %s" % (", ".join("%d %s" % (n, m) for m, n in sorted(hold_masters.items())) or "none found"), flush=True)
print("hold share: %s" % ", ".join("%d from %s" % (sum(1 for cell in named if born.get(cell) == name), name) for name in repairing), flush=True)
check("standard cells", cell_area > 0, "%.0f um2" % (cell_area / units))
check("hold buffers identified", count > 0 and not unknown,
      "%d found%s" % (count, ", and hold-named cells not traced to hold repair: %s" % unknown[:5] if unknown else ""))
check("count against the stages", count == sum(inserted.values()) - sum(removed.values()),
      "%d in the database, %d added and %d removed over the stages" % (count, sum(inserted.values()), sum(removed.values())))

# Judge the share
if cell_area > 0 and count > 0:
    share = 100.0 * hold_area / cell_area
    check("hold area share", share <= LIMIT_PCT, "%.2f%% (%.0f of %.0f um2), limit %.0f%%" % (
        share, hold_area / units, cell_area / units, LIMIT_PCT))
finish()
