#!/usr/bin/env python3
# Clock insertion and skew by domain and SRAM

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
# The final stage's SPEF for each corner: maximum RC at slow, nominal at typical, minimum at fast
SPEF_SUFFIX = {"slow": "_slow.spef", "typical": "_nominal.spef", "fast": "_fast.spef"}
# The kit's fanout limit is 8, so a net that clocks more sinks than this has no tree above it
TREE_FANOUT_LIMIT = 32
# Pin the tools to the cores in CHECK_CPUS, for example 8,9, when it is set
PINNING = ["taskset", "-c", os.environ["CHECK_CPUS"]] if os.environ.get("CHECK_CPUS") else []

# A missed limit exits with 1, a measurement that could not be made with 2,
# so that the hand-off can keep a complete report of a design that misses.
checked = []
limit_failures = []
measure_failures = []


def check(name, good, detail, limit=False):
    checked.append(name)
    if not good:
        (limit_failures if limit else measure_failures).append(name)
    print("%s %s: %s" % ("pass" if good else "FAIL", name, detail), flush=True)
    return good


def finish():
    failed = len(limit_failures) + len(measure_failures)
    print("%d passed, %d failed" % (len(checked) - failed, failed))
    if measure_failures or not checked:
        sys.exit(2)
    sys.exit(1 if limit_failures else 0)


def run_corner(corner):
    arrivals = os.path.join(args.work, corner + ".arrivals")
    log_path = os.path.join(args.work, corner + ".log")
    if os.path.exists(arrivals):
        os.remove(arrivals)
    environment = dict(os.environ, CLOCK_DB=args.db, CLOCK_SDC=args.sdc, CLOCK_CORNER=corner,
                       CLOCK_PARASITICS=parasitics[corner], CLOCK_WORK=args.work, CLOCK_OUT=arrivals)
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
    if not check("%s session" % corner, good, detail):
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
    if not check("%s parasitics report" % corner, reported, "annotation report in %s" % log_path):
        return None, None
    return arrivals, unannotated


def read_arrivals(path):
    pads, flops, srams, links, bad = {}, {domain: {} for domain in DOMAINS}, [], {}, []
    drivers = {domain: [] for domain in DOMAINS}
    gates, gated = {}, {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        try:
            if fields[0] == "driver" and len(fields) == 3:
                drivers[fields[1]].append(fields[2])
            elif fields[0] == "pad" and len(fields) == 4:
                pads[fields[1]] = (fields[2], int(fields[3]))
            elif fields[0] == "flop" and len(fields) == 6:
                flops[fields[1]][fields[2].rsplit("/", 1)[0]] = (float(fields[3]), float(fields[4]), int(fields[5]))
            elif fields[0] == "sram" and len(fields) == 6:
                srams.append((fields[1], fields[2], float(fields[3]), float(fields[4]), int(fields[5])))
            elif fields[0] == "link" and len(fields) == 3:
                links.setdefault(fields[1], []).append(fields[2])
            elif fields[0] == "gate" and len(fields) == 4:
                gates[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "gated" and len(fields) == 3:
                gated.setdefault(fields[1], []).append(fields[2])
            else:
                bad.append(number)
        except (IndexError, KeyError, ValueError):
            bad.append(number)
    return pads, flops, srams, links, drivers, gates, gated, bad


def group_name(gate):
    name = re.sub(r"_copy\d+$", "", gate.rsplit(".u_icg", 1)[0])
    return re.sub(r"g_row\\?\[\d+\\?\]", "g_row[*]", name)


def verdict(insertion, skew):
    misses = []
    if insertion > INSERTION_LIMIT_NS:
        misses.append("insertion")
    if skew > SKEW_LIMIT_NS:
        misses.append("skew")
    return "over in " + " and ".join(misses) if misses else "within"


parser = argparse.ArgumentParser(description="Clock insertion and skew from each clock pad at every corner")
parser.add_argument("--db", default="build/flow/14_final.odb")
parser.add_argument("--sdc", default="constraints/bushlark_func.sdc")
parser.add_argument("--parasitics", default="spef", choices=["spef", "extract", "placement"],
                    help="spef reads each corner's SPEF, extract extracts in each session")
parser.add_argument("--spef-prefix", help="PREFIX_slow.spef, PREFIX_nominal.spef and PREFIX_fast.spef; "
                    "default: final beside the database")
parser.add_argument("--spef", nargs="*", default=[], metavar="CORNER=FILE", help="one corner's SPEF file")
parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
parser.add_argument("--out", default="build/checks/clock_report.txt")
parser.add_argument("--work", default="build/checks/clock_report")
parser.add_argument("--timeout", type=int, default=2400)
args = parser.parse_args()

# Choose each corner's parasitics
parasitics = {corner: args.parasitics for corner in args.corners}
if args.parasitics == "spef":
    prefix = args.spef_prefix or os.path.join(os.path.dirname(args.db), "final")
    parasitics = {corner: prefix + SPEF_SUFFIX[corner] for corner in args.corners}
    for entry in args.spef:
        corner, _, path = entry.partition("=")
        if corner not in CORNERS or not path:
            print("clock report: --spef takes CORNER=FILE with a corner of %s, not %s" % (", ".join(CORNERS), entry))
            sys.exit(2)
        parasitics[corner] = path

print("clock report: %s at %s" % (args.db, ", ".join("%s from %s" % item for item in parasitics.items())), flush=True)
inputs = [args.db, args.sdc] + ([path for path in parasitics.values()] if args.parasitics == "spef" else [])
missing = [path for path in inputs if not os.path.isfile(path)]
if not check("inputs", not missing, "no file %s" % " ".join(missing) if missing else "%d files" % len(inputs)):
    finish()
os.makedirs(args.work, exist_ok=True)
domain_rows = []
sram_rows = []
group_rows = []

for corner in args.corners:
    # Time the clock network at this corner
    print("clock report: %s corner" % corner, flush=True)
    arrivals, unannotated = run_corner(corner)
    if arrivals is None:
        continue
    pads, flops, srams, links, drivers, gates, gated, bad = read_arrivals(arrivals)
    check("%s arrivals read" % corner, not bad and set(pads) == set(DOMAINS),
          "unparsed lines %s" % bad[:5] if bad else "pads %s" % " ".join(sorted(pads)))
    check("%s sinks found" % corner, all(flops[d] for d in DOMAINS) and len(srams) == SRAM_COUNT,
          ", ".join("%d flops on %s" % (len(flops[d]), d) for d in DOMAINS) + ", %d SRAM clock pins" % len(srams))

    for domain in DOMAINS:
        if domain not in pads or not flops[domain]:
            continue

        # Judge the tree by the loads of the nets that reach the sinks
        pad_net, pad_loads = pads[domain]
        leaf_loads = max([loads for _, _, loads in flops[domain].values()] +
                         [loads for clock, _, _, _, loads in srams if clock == domain])
        check("%s %s tree built" % (corner, domain), pad_loads <= TREE_FANOUT_LIMIT and leaf_loads <= TREE_FANOUT_LIMIT,
              "pad net %s has %d loads, largest sink net %d" % (pad_net, pad_loads, leaf_loads))

        # Require parasitics on every clock net
        bare = [pin for pin in drivers[domain] if pin in unannotated]
        check("%s %s parasitics" % (corner, domain), drivers[domain] and not bare,
              "%d of %d clock nets without parasitics%s" % (len(bare), len(drivers[domain]),
                                                           ", first driven by %s" % bare[0] if bare else ""))

        # Measure insertion and skew over flops and SRAM clock pins
        sinks = [(early, late) for early, late, _ in flops[domain].values()]
        sram_count = 0
        for clock, _, early, late, _ in srams:
            if clock == domain:
                sinks.append((early, late))
                sram_count += 1
        earliest = min(early for early, _ in sinks)
        latest = max(late for _, late in sinks)
        skew = latest - min(late for _, late in sinks)
        check("%s %s insertion" % (corner, domain), latest <= INSERTION_LIMIT_NS,
              "latest %.3f ns, earliest %.3f ns, limit %.1f ns" % (latest, earliest, INSERTION_LIMIT_NS), limit=True)
        check("%s %s skew" % (corner, domain), skew <= SKEW_LIMIT_NS,
              "%.3f ns over %d flops and %d SRAM pins, limit %.1f ns" % (
                  skew, len(sinks) - sram_count, sram_count, SKEW_LIMIT_NS), limit=True)
        domain_rows.append((corner, domain, len(sinks), earliest, latest,
                            statistics.mean(late for _, late in sinks), skew, verdict(latest, skew)))

    # Compare each gated group's flops with the free flops of the core clock
    groups = {}
    for gate, names in gated.items():
        group = groups.setdefault(group_name(gate), {"gates": [], "flops": []})
        group["gates"].append(gates.get(gate))
        group["flops"] += [flops["core_clk"].get(name) for name in names]
    empty = [gate for gate in gates if gate not in gated]
    lost = [name for group in groups.values() for name in group["flops"] if name is None]
    check("%s gated groups" % corner, gates and not empty and not lost and all(None not in group["gates"] for group in groups.values()),
          "%d gates in %d groups" % (len(gates), len(groups)) if gates and not empty and not lost else
          "%d gates without flops, %d gated flops not on core_clk" % (len(empty), len(lost)))
    behind = {name for names in gated.values() for name in names}
    free = [times for name, times in flops["core_clk"].items() if name not in behind and name not in gates]
    for group, members in sorted(groups.items()):
        if None in members["gates"] or None in members["flops"]:
            continue
        group_rows.append((corner, group, len(members["gates"]), len(members["flops"]),
                           max(late for _, late in members["gates"]),
                           min(early for early, _, _ in members["flops"]), max(late for _, late, _ in members["flops"]),
                           statistics.mean(late for _, late, _ in members["flops"])))
    if free:
        group_rows.append((corner, "free flops", 0, len(free), float("nan"), min(early for early, _, _ in free),
                           max(late for _, late, _ in free), statistics.mean(late for _, late, _ in free)))

    # Measure each SRAM against the registers it exchanges data with
    for clock, pin, early, late, _ in sorted(srams, key=lambda sram: sram[1]):
        check("%s %s domain" % (corner, pin), clock == "core_clk", "clocked by %s" % clock, limit=True)
        partners = [flops[clock][name] for name in links.get(pin, []) if name in flops.get(clock, {})]
        if not check("%s %s registers" % (corner, pin), partners, "%d registers exchange data with it" % len(partners)):
            continue
        times = [late] + [partner_late for _, partner_late, _ in partners]
        skew = max(times) - min(times)
        check("%s %s insertion" % (corner, pin), late <= INSERTION_LIMIT_NS,
              "latest %.3f ns, earliest %.3f ns" % (late, early), limit=True)
        check("%s %s skew" % (corner, pin), skew <= SKEW_LIMIT_NS,
              "%.3f ns with its %d registers" % (skew, len(partners)), limit=True)
        sram_rows.append((corner, pin.split("/")[0], clock, len(partners), early, late, skew, verdict(late, skew)))

# Write the hand-off table
if domain_rows or sram_rows:
    lines = [
        "# Generated by checks/clock_report.py from %s" % args.db,
        "Clock insertion and skew of bushlark, functional mode with propagated clocks",
        "",
        "Parasitics: %s." % ", ".join("%s corner %s" % (corner, os.path.basename(path) if args.parasitics == "spef" else path)
                                      for corner, path in parasitics.items()),
        "Insertion counts from the clock pad's input to a register's or SRAM's clock pin, rising edge.",
        "Earliest is the least early arrival (derate 0.95), latest the greatest late arrival (derate 1.05).",
        "Skew is the spread of the late arrivals. Limits: insertion %.1f ns, skew %.1f ns." % (
            INSERTION_LIMIT_NS, SKEW_LIMIT_NS),
        "",
        "Domains, over every flop and SRAM clock pin of the clock",
        "%-8s %-9s %6s %12s %10s %8s %8s  %s" % ("corner", "domain", "sinks", "earliest ns", "latest ns",
                                                 "mean ns", "skew ns", "against the limits"),
    ]
    for row in domain_rows:
        lines.append("%-8s %-9s %6d %12.3f %10.3f %8.3f %8.3f  %s" % row)
    lines += [
        "",
        "SRAMs, each clock pin with the registers that drive its inputs or capture its read data",
        "%-8s %-22s %-9s %9s %12s %10s %8s  %s" % ("corner", "SRAM", "domain", "registers", "earliest ns",
                                                  "latest ns", "skew ns", "against the limits"),
    ]
    for row in sram_rows:
        lines.append("%-8s %-22s %-9s %9d %12.3f %10.3f %8.3f  %s" % row)
    lines += [
        "",
        "Gated groups of core_clk, each gate with its copies beside the flops that no gate clocks",
        "Gate pin is the latest arrival at the gates' clock pins, against which their enables are timed.",
        "%-8s %-50s %6s %6s %9s %12s %10s %8s" % ("corner", "group", "gates", "flops", "gate pin",
                                                 "earliest ns", "latest ns", "mean ns"),
    ]
    for row in group_rows:
        lines.append(("%-8s %-50s %6d %6d %9.3f %12.3f %10.3f %8.3f" % row).replace("      nan", "        -"))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("clock report: wrote %s" % args.out)
    print("\n".join(lines[1:]))
finish()
