#!/usr/bin/env python3
# Power by unit from a power run's instance table
# Run in OpenROAD's Python: openroad -no_init -exit -python runs/power_by_unit.py DB INSTANCES_TSV
import collections
import csv
import sys

import odb
from openroad import Design, Tech

database, table = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else "top"


def is_register(inst):
    master = inst.getMaster()
    return master.isBlock() or master.getName().startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dllrq"))


def is_clock_cell(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return True
    return False


# Count the register sinks of each unit below every clock cell
print("power_by_unit: tracing the clock trees")
below = {}


def sinks_below(inst):
    if inst.getName() in below:
        return below[inst.getName()]
    counts = collections.Counter()
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        for load in iterm.getNet().getITerms():
            if load.isOutputSignal():
                continue
            child = load.getInst()
            if is_clock_cell(child):
                counts.update(sinks_below(child))
            elif is_register(child):
                counts[unit_of(child.getName())] += 1
    below[inst.getName()] = counts
    return counts


clock_share = {}
for inst in block.getInsts():
    if is_clock_cell(inst) and not is_register(inst):
        counts = sinks_below(inst)
        total = sum(counts.values())
        if total:
            clock_share[inst.getName()] = {unit: count / total for unit, count in counts.items()}

# Give each logic cell the unit of a register in its fan-out
print("power_by_unit: tracing the logic cones")
logic_unit = {}
frontier = collections.deque()
for inst in block.getInsts():
    if is_register(inst):
        frontier.append((inst, unit_of(inst.getName())))
while frontier:
    inst, unit = frontier.popleft()
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or iterm.getNet() is None:
            continue
        for driver in iterm.getNet().getITerms():
            if not driver.isOutputSignal():
                continue
            source = driver.getInst()
            name = source.getName()
            if is_register(source) or name in logic_unit or name in clock_share:
                continue
            logic_unit[name] = unit
            frontier.append((source, unit))

# Sum the power of every instance by unit and kind
power = collections.defaultdict(lambda: collections.defaultdict(float))
flops = collections.Counter()
with open(table) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        name = row["instance"]
        watts = float(row["total_w"])
        inst = block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
        if inst is None or watts == 0.0:
            continue
        if inst.getMaster().isBlock():
            power[unit_of(name)]["sram"] += watts
        elif is_register(inst):
            power[unit_of(name)]["registers"] += watts
            flops[unit_of(name)] += 1
        elif name in clock_share:
            for unit, share in clock_share[name].items():
                power[unit]["clock"] += watts * share
        else:
            power[logic_unit.get(name, "top")]["logic"] += watts

kinds = ["clock", "registers", "logic", "sram"]
print("unit\tflops\t" + "\t".join(f"{kind}_mw" for kind in kinds) + "\ttotal_mw")
totals = collections.Counter()
for unit in sorted(power, key=lambda name: -sum(power[name].values())):
    values = [power[unit][kind] * 1e3 for kind in kinds]
    totals.update(dict(zip(kinds, values)))
    print(f"{unit}\t{flops[unit]}\t" + "\t".join(f"{value:.2f}" for value in values) + f"\t{sum(values):.2f}")
print(f"total\t{sum(flops.values())}\t" + "\t".join(f"{totals[kind]:.2f}" for kind in kinds) + f"\t{sum(totals.values()):.2f}")
