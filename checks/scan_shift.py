#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import collections
import os
import re
import subprocess
import sys
import time

from cell_models import CHECKS, defined_modules, write_models

CHAINS = 8
CLOCK_PADS = {"u_pad_core_clk": "core_clk", "u_pad_ifc_clk": "ifc_clk"}
BUFFERS = re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*$")
INVERTERS = re.compile(r"sg13g2_inv\w*$")
CLOCK_GATES = re.compile(r"sg13g2_slgcp\w*$")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
# Pin the tools to the cores in CHECK_CPUS, for example 8,9, when it is set
PINNING = ["taskset", "-c", os.environ["CHECK_CPUS"]] if os.environ.get("CHECK_CPUS") else []

results = []


def check(name, good, detail):
    results.append(bool(good))
    print("%s %s: %s" % ("pass" if good else "FAIL", name, detail), flush=True)


def finish():
    passed = results.count(True)
    failed = results.count(False)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed or not results else 0)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_chains(path):
    chains = collections.defaultdict(list)
    clocks = collections.defaultdict(set)
    bad = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.replace(",", " ").split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            bad.append(number)
            continue
        chains[int(fields[0])].append((int(fields[1]), plain(fields[2])))
        clocks[int(fields[0])].add(fields[3])
    return chains, clocks, bad


def read_netlist(path):
    text = open(path).read()
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)")
    for found in statement.finditer(text):
        if found.group(1) in KEYWORDS:
            continue
        pins = {name: plain(net) for name, net in pin.findall(found.group(3))}
        instances[plain(found.group(2))] = (found.group(1), pins)
    return instances


def drivers(instances):
    driven = {}
    for name, (master, pins) in instances.items():
        for out in ("GCLK", "p2c", "Q", "X", "Y"):
            if out in pins:
                driven[pins[out]] = name
                break
    return driven


def source_through_buffers(net, instances, driven):
    # Walk back through buffers and delay cells, which hold repair may add
    while net in driven:
        name = driven[net]
        master, pins = instances[name]
        if not BUFFERS.match(master):
            return name
        net = pins.get("A")
    return None


def clock_of(net, instances, driven, cache):
    if net in cache:
        return cache[net]
    cache[net] = None
    name = driven.get(net)
    if name is not None:
        master, pins = instances[name]
        if name in CLOCK_PADS:
            cache[net] = CLOCK_PADS[name]
        elif CLOCK_GATES.match(master):
            cache[net] = clock_of(pins.get("CLK"), instances, driven, cache)
        elif BUFFERS.match(master) or INVERTERS.match(master):
            cache[net] = clock_of(pins.get("A"), instances, driven, cache)
    return cache[net]


parser = argparse.ArgumentParser(description="Shift two patterns through every scan chain of a netlist")
parser.add_argument("--netlist", default="build/flow/final.v")
parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt")
parser.add_argument("--work", default="build/checks/scan_shift")
parser.add_argument("--build-timeout", type=int, default=2400)
parser.add_argument("--run-timeout", type=int, default=900)
args = parser.parse_args()

# Read the chain list
print("scan shift: netlist %s, chains %s" % (args.netlist, args.chains), flush=True)
absent = [path for path in (args.netlist, args.chains) if not os.path.isfile(path)]
if absent:
    check("inputs", False, "no file %s" % " or ".join(absent))
    finish()
chains, clocks, bad = read_chains(args.chains)
check("chain list parsed", not bad, "%d flops in %d chains%s" % (
    sum(len(c) for c in chains.values()), len(chains), ", unparsed lines %s" % bad[:5] if bad else ""))
check("chain count", sorted(chains) == list(range(CHAINS)), "chains %s" % sorted(chains))
for index in sorted(chains):
    positions = sorted(position for position, _ in chains[index])
    check("chain %d positions" % index, positions == list(range(len(positions))),
          "%d flops, positions %d to %d" % (len(positions), positions[0], positions[-1]))
    check("chain %d clock" % index, len(clocks[index]) == 1 and clocks[index] <= set(CLOCK_PADS.values()),
          " ".join(sorted(clocks[index])))
domains = collections.Counter(next(iter(clocks[i])) for i in chains if len(clocks[i]) == 1)
check("chains by domain", domains == {"core_clk": 7, "ifc_clk": 1},
      ", ".join("%d on %s" % (n, c) for c, n in sorted(domains.items())))
if not all(results):
    finish()

# Trace every link in the netlist
print("scan shift: reading %s" % args.netlist, flush=True)
instances = read_netlist(args.netlist)
driven = drivers(instances)
flops = {name for name, (master, _) in instances.items() if SCAN_FLOPS.match(master)}
listed = [name for index in chains for _, name in chains[index]]
check("every scan flop in a chain", set(listed) == flops and len(listed) == len(set(listed)),
      "%d scan flops in the netlist, %d listed, %d unlisted, %d not in the netlist, %d listed twice" % (
          len(flops), len(listed), len(flops - set(listed)), len(set(listed) - flops), len(listed) - len(set(listed))))
scan_in = {}
for name, (master, pins) in instances.items():
    found = re.match(r"pix_data\[(\d+)\]$", pins.get("pad", ""))
    if master == "sg13g2_IOPadIn" and found:
        scan_in[int(found.group(1))] = name
cache = {}
for index in sorted(chains):
    order = [name for _, name in sorted(chains[index])]
    broken = []
    wrong_clock = []
    for position, name in enumerate(order):
        if name not in instances:
            broken.append((position, name, "missing"))
            continue
        pins = instances[name][1]
        expected = scan_in.get(index) if position == 0 else order[position - 1]
        source = source_through_buffers(pins.get("SCD"), instances, driven)
        if position == 0 and source == "u_scan_in_gate_%d" % index:
            # The chain input is gated by test_mode
            gate_pins = instances[source][1]
            if source_through_buffers(gate_pins.get("B"), instances, driven) == "u_pad_test_mode":
                source = source_through_buffers(gate_pins.get("A"), instances, driven)
        if source != expected:
            broken.append((position, name, "SCD from %s" % source))
        if source_through_buffers(pins.get("SCE"), instances, driven) != "u_pad_scan_en":
            broken.append((position, name, "SCE not from scan_en"))
        if clock_of(pins.get("CLK"), instances, driven, cache) != next(iter(clocks[index])):
            wrong_clock.append(position)
    detail = "%d links" % len(order)
    if broken:
        detail += ", first break at position %d (%s, %s)" % broken[0]
    check("chain %d stitched" % index, not broken, detail)
    check("chain %d clock in netlist" % index, not wrong_clock,
          "%d flops on %s%s" % (len(order), next(iter(clocks[index])),
                                ", first other at position %d" % wrong_clock[0] if wrong_clock else ""))

# Write the cell models
os.makedirs(args.work, exist_ok=True)
masters = {master for master, _ in instances.values()}
with_pins = {master for master, pins in instances.values() if pins}
try:
    models = write_models(args.work, pinless=masters - with_pins)
    missing = sorted(masters - defined_modules(models))
    check("cell models", not missing, "no model for %s" % missing if missing else "%d masters, each with a model" % len(masters))
except RuntimeError as error:
    check("cell models", False, str(error))
    missing = True
if missing:
    finish()

# Build the bench with Verilator
print("scan shift: building with Verilator", flush=True)
started = time.time()
build = PINNING + ["verilator", "--binary", "--timing", "-j", "2",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
         "--Mdir", os.path.join(args.work, "obj"), "-o", "scan_shift_sim",
         os.path.join(CHECKS, "scan_shift_tb.sv"), args.netlist] + models
log_path = os.path.join(args.work, "build.log")
try:
    with open(log_path, "w") as log:
        done = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=args.build_timeout)
    built = done.returncode == 0
    detail = "%.0f s" % (time.time() - started) if built else "exit %d, see %s" % (done.returncode, log_path)
except subprocess.TimeoutExpired:
    built, detail = False, "timed out after %d s" % args.build_timeout
check("bench built", built, detail)
if not built:
    finish()

# Shift every chain
print("scan shift: shifting", flush=True)
plusargs = []
for index in sorted(chains):
    plusargs += ["+length%d=%d" % (index, len(chains[index])),
                 "+ifc%d=%d" % (index, 1 if next(iter(clocks[index])) == "ifc_clk" else 0)]
started = time.time()
try:
    done = subprocess.run(PINNING + [os.path.join(args.work, "obj", "scan_shift_sim")] + plusargs,
                          capture_output=True, text=True, timeout=args.run_timeout)
    output = done.stdout + done.stderr
    ran = done.returncode == 0
    detail = "%.1f s" % (time.time() - started) if ran else "exit %d" % done.returncode
except subprocess.TimeoutExpired:
    output, ran, detail = "", False, "timed out after %d s" % args.run_timeout
open(os.path.join(args.work, "run.log"), "w").write(output)
check("simulation ran", ran and "scan: shift done" in output, detail)

# Compare each chain's unloaded patterns
line = re.compile(r"scan: chain (\d+) (alternating|random) (\d+) bits (\d+) mismatches first (-?\d+)")
seen = {(int(m.group(1)), m.group(2)): m for m in line.finditer(output)}
for index in sorted(chains):
    for pattern in ("alternating", "random"):
        found = seen.get((index, pattern))
        if found is None:
            check("chain %d %s" % (index, pattern), False, "no result from the bench")
            continue
        mismatches = int(found.group(4))
        detail = "%s bits out on res_data[%d], %d mismatches" % (found.group(3), index, mismatches)
        if mismatches:
            detail += ", first at bit %s" % found.group(5)
        check("chain %d %s" % (index, pattern), mismatches == 0 and int(found.group(3)) == len(chains[index]), detail)
finish()
