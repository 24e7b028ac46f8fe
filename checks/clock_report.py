#!/usr/bin/env python3
# Clock insertion and skew by domain

import argparse
import os
import re
import statistics
import subprocess
import sys
import time

CHECKS = os.path.dirname(os.path.abspath(__file__))
CORNERS = ["slow", "typical", "fast"]
DOMAINS = ["core_clk", "ifc_clk"]
INSERTION_LIMIT_NS = 3.5
SKEW_LIMIT_NS = 0.6
SRAM_COUNT = 8
# The kit's fanout limit is 8, so a net that clocks more sinks than this has no tree above it
TREE_FANOUT_LIMIT = 32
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


def run_corner(corner):
    arrivals = os.path.join(args.work, corner + ".arrivals")
    log_path = os.path.join(args.work, corner + ".log")
    if os.path.exists(arrivals):
        os.remove(arrivals)
    environment = dict(os.environ, CLOCK_DB=args.db, CLOCK_SDC=args.sdc, CLOCK_CORNER=corner,
                       CLOCK_PARASITICS=args.parasitics, CLOCK_WORK=args.work, CLOCK_OUT=arrivals)
    command = PINNING + ["openroad", "-no_init", "-exit", "-threads", "2", os.path.join(CHECKS, "clock_corner.tcl")]
    started = time.time()
    try:
        with open(log_path, "w") as log:
            done = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=args.timeout)
        errors = [line.strip() for line in open(log_path) if line.startswith("[ERROR") or line.startswith("Error")]
        good = done.returncode == 0 and not errors and os.path.isfile(arrivals)
        detail = "%.0f s" % (time.time() - started) if good else "exit %d, %s, see %s" % (
            done.returncode, errors[0] if errors else "no arrivals", log_path)
    except subprocess.TimeoutExpired:
        good, detail = False, "timed out after %d s" % args.timeout
    check("%s session" % corner, good, detail)
    if not good:
        return None, None

    # Keep the list of drivers that have no parasitics
    unannotated = set()
    listing = False
    reported = False
    for line in open(log_path):
        if line.startswith("Found "):
            listing = "unannotated drivers" in line
            reported = reported or listing
        elif listing and line.startswith(" "):
            unannotated.add(line.strip())
    if not reported:
        check("%s parasitics report" % corner, False, "no annotation report in %s" % log_path)
        return None, None
    return arrivals, unannotated


def read_arrivals(path):
    pads, flops, srams, bad = {}, {domain: [] for domain in DOMAINS}, [], []
    drivers = {domain: [] for domain in DOMAINS}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        try:
            if fields[0] == "driver" and len(fields) == 3:
                drivers[fields[1]].append(fields[2])
            elif fields[0] == "pad" and len(fields) == 4:
                pads[fields[1]] = (fields[2], int(fields[3]))
            elif fields[0] == "flop" and len(fields) == 5:
                flops[fields[1]].append((fields[2], float(fields[3]), int(fields[4])))
            elif fields[0] == "sram" and len(fields) == 5:
                srams.append((fields[1], fields[2], float(fields[3]), int(fields[4])))
            else:
                bad.append(number)
        except (IndexError, KeyError, ValueError):
            bad.append(number)
    return pads, flops, srams, drivers, bad


parser = argparse.ArgumentParser(description="Clock insertion and skew from each clock pad at every corner")
parser.add_argument("--db", default="build/flow/14_final.odb")
parser.add_argument("--sdc", default="constraints/bushlark_func.sdc")
parser.add_argument("--parasitics", default="extract", help="extract, placement, or a SPEF file")
parser.add_argument("--corners", nargs="+", default=CORNERS)
parser.add_argument("--out", default="build/checks/clock_report.txt")
parser.add_argument("--work", default="build/checks/clock_report")
parser.add_argument("--timeout", type=int, default=2400)
args = parser.parse_args()

print("clock report: %s, parasitics %s, corners %s" % (args.db, args.parasitics, " ".join(args.corners)), flush=True)
for path in [args.db, args.sdc] + ([] if args.parasitics in ("extract", "placement") else [args.parasitics]):
    if not os.path.isfile(path):
        check("inputs", False, "no file %s" % path)
        finish()
os.makedirs(args.work, exist_ok=True)
table = []

for corner in args.corners:
    # Time the clock network at this corner
    print("clock report: %s corner" % corner, flush=True)
    arrivals, unannotated = run_corner(corner)
    if arrivals is None:
        continue
    pads, flops, srams, drivers, bad = read_arrivals(arrivals)
    check("%s arrivals read" % corner, not bad and set(pads) == set(DOMAINS),
          "unparsed lines %s" % bad[:5] if bad else "pads %s" % " ".join(sorted(pads)))
    check("%s sinks found" % corner, all(flops[d] for d in DOMAINS) and len(srams) == SRAM_COUNT,
          ", ".join("%d flops on %s" % (len(flops[d]), d) for d in DOMAINS) + ", %d SRAM clock pins" % len(srams))
    table.append("%s corner" % corner)
    table.append("  %-10s %6s %9s %9s %9s %9s" % ("domain", "sinks", "min ns", "max ns", "mean ns", "skew ns"))

    for domain in DOMAINS:
        if domain not in pads or not flops[domain]:
            continue

        # Judge the tree by the loads of the nets that reach the sinks
        pad_net, pad_loads = pads[domain]
        leaf_loads = max([loads for _, _, loads in flops[domain]] +
                         [loads for clock, _, _, loads in srams if clock == domain])
        check("%s %s tree built" % (corner, domain), pad_loads <= TREE_FANOUT_LIMIT and leaf_loads <= TREE_FANOUT_LIMIT,
              "pad net %s has %d loads, largest sink net %d" % (pad_net, pad_loads, leaf_loads))

        # Require parasitics on every clock net
        bare = [pin for pin in drivers[domain] if pin in unannotated]
        check("%s %s parasitics" % (corner, domain), drivers[domain] and not bare,
              "%d of %d clock nets without parasitics%s" % (len(bare), len(drivers[domain]),
                                                           ", first driven by %s" % bare[0] if bare else ""))

        # Measure insertion and skew over flops and SRAM clock pins
        flop_times = [arrival for _, arrival, _ in flops[domain]]
        sram_times = [arrival for clock, _, arrival, _ in srams if clock == domain]
        times = flop_times + sram_times
        low, high, mean = min(times), max(times), statistics.mean(times)
        check("%s %s insertion" % (corner, domain), high <= INSERTION_LIMIT_NS,
              "max %.3f ns, limit %.1f ns" % (high, INSERTION_LIMIT_NS))
        check("%s %s skew" % (corner, domain), high - low <= SKEW_LIMIT_NS,
              "%.3f ns over %d flops and %d SRAM pins, limit %.1f ns" % (
                  high - low, len(flop_times), len(sram_times), SKEW_LIMIT_NS))
        table.append("  %-10s %6d %9.3f %9.3f %9.3f %9.3f" % (domain, len(times), low, high, mean, high - low))

    # Compare each SRAM with the flops of its domain
    table.append("  %-28s %-10s %12s %12s" % ("SRAM clock pin", "domain", "insertion ns", "offset ns"))
    for clock, pin, arrival, _ in sorted(srams, key=lambda sram: sram[1]):
        domain_flops = [flop_time for _, flop_time, _ in flops.get(clock, [])]
        offset = arrival - statistics.mean(domain_flops) if domain_flops else float("nan")
        table.append("  %-28s %-10s %12.3f %12.3f" % (pin, clock, arrival, offset))
        check("%s %s domain" % (corner, pin), clock == "core_clk", "clocked by %s" % clock)
    table.append("")

# Write the hand-off table
if table:
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("Clock insertion from each clock pad, late rising arrivals with the SDC's derates\n")
        out.write("Database %s, parasitics %s\n\n" % (args.db, args.parasitics))
        out.write("\n".join(table))
    print("clock report: wrote %s" % args.out)
    print("\n".join(table))
finish()
