#!/usr/bin/env python3
# Unknown outputs after reset

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time

from cell_models import CHECKS, HAND_WRITTEN, SRAMS, defined_modules, write_models

PADS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v")
SRAM_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_MODELS = [os.path.join(SRAM_DIR, name + ".v") for name in SRAMS]
SRAM_MODELS.append(os.path.join(SRAM_DIR, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
BENCH = os.path.join(CHECKS, "xprop_reset_tb.sv")
PACKET_WORDS = 6 + 1280
RECORD_BYTES = 10
# Pin the tools to the cores in CHECK_CPUS, for example 8,9, when it is set
PINNING = ["taskset", "-c", os.environ["CHECK_CPUS"]] if os.environ.get("CHECK_CPUS") else []

results = []


def check(name, good, detail):
    results.append(bool(good))
    print("%s %s: %s" % ("pass" if good else "FAIL", name, detail), flush=True)


def simulate(label, sources, work, timeout):
    os.makedirs(work, exist_ok=True)
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        check("%s inputs" % label, False, "no file %s" % ", ".join(missing))
        return
    print("xprop: compiling %s from %d files" % (label, len(sources)), flush=True)
    program = os.path.join(work, "xprop.vvp")
    compile_log = os.path.join(work, "compile.log")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-Wno-timescale",
               "-s", "xprop_reset_tb", "-o", program] + sources
    with open(compile_log, "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    errors = [line for line in open(compile_log) if "error" in line.lower()]
    check("%s compiled" % label, done.returncode == 0,
          "iverilog exit %d%s" % (done.returncode, ", " + errors[0].strip() if errors else ""))
    if done.returncode != 0:
        return

    print("xprop: simulating %s" % label, flush=True)
    started = time.time()
    process = subprocess.Popen(PINNING + ["vvp", "-n", program],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    lines = []
    for line in process.stdout:
        lines.append(line)
        if line.startswith("xprop:"):
            print("  " + line.rstrip(), flush=True)
    process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    output = "".join(lines)
    open(os.path.join(work, "run.log"), "w").write(output)
    ran = process.returncode == 0 and not timed_out
    detail = "timed out after %d s" % timeout if timed_out else "%.0f s" % (time.time() - started)
    summary = re.search(r"xprop: words (\d+) bytes (\d+) irq_ns (-?[\d.]+) unknowns (\d+)", output)
    failed_assertions = [line for line in output.splitlines()
                         if re.search(r"\b(error|fatal)\b|assertion fail", line, re.I)]
    check("%s simulation ran" % label, ran and summary is not None and "watchdog" not in output,
          detail + ("" if summary else ", no summary line"))
    check("%s reset acted" % label, "xprop: judging from" in output, "outputs judged from two edges of each clock into reset")
    check("%s no assertion failed" % label, not failed_assertions,
          failed_assertions[0].strip() if failed_assertions else "none")
    if summary is None:
        return
    words, bytes_read, irq_ns, unknowns = summary.groups()
    check("%s words accepted" % label, int(words) == PACKET_WORDS, "%s of %d words" % (words, PACKET_WORDS))
    check("%s record read" % label, int(bytes_read) >= RECORD_BYTES, "%s bytes, irq high from %s ns" % (bytes_read, irq_ns))
    check("%s outputs known" % label, int(unknowns) == 0,
          "%s samples with pix_ready, res_valid, irq or a valid res_data unknown" % unknowns)


parser = argparse.ArgumentParser(description="Four-state simulation of the outputs through reset and traffic")
parser.add_argument("--design", default="design.json")
parser.add_argument("--netlist", default="build/flow/synth.v", help="netlist to simulate after the RTL, or 'none'")
parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                    help="simulate COPY in place of the RTL file FILE")
parser.add_argument("--work", default="build/checks/xprop_reset")
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

# Collect the RTL
design = json.load(open(args.design))
replacements = dict(item.split("=", 1) for item in args.replace)
rtl = [replacements.pop(path, path) for path in design["files"]]
check("replacements", not replacements, "unmatched %s" % sorted(replacements) if replacements else
      "%d files of %d replaced" % (len(args.replace), len(rtl)))
kit = [PADS] + SRAM_MODELS
simulate("rtl", [BENCH] + kit + [HAND_WRITTEN] + rtl, os.path.join(args.work, "rtl"), args.timeout)

# Repeat on the netlist with Liberty cell models
if args.netlist != "none":
    work = os.path.join(args.work, "netlist")
    os.makedirs(work, exist_ok=True)
    if not os.path.isfile(args.netlist):
        check("netlist inputs", False, "no file %s" % args.netlist)
    else:
        try:
            models = write_models(work, with_pads=False, macro_stubs=False)
            masters = set(re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+\S+\s*\(", open(args.netlist).read(), re.M))
            missing = sorted(masters - defined_modules(models + kit))
            check("netlist cell models", not missing,
                  "no model for %s" % missing if missing else "%d masters, each with a model" % len(masters))
            if not missing:
                simulate("netlist", [BENCH] + kit + models + [args.netlist], work, args.timeout)
        except RuntimeError as error:
            check("netlist cell models", False, str(error))

passed = results.count(True)
failed = results.count(False)
print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed or not results else 0)
