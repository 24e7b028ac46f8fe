#!/usr/bin/env python3
# Interrupt and reset unit check

import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
WORK = os.path.join(ROOT, "build", "unit", "irq_reset")
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "verilog")
SRAM_CORE = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog",
                         "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
PINNING = ["taskset", "-c", "0-3"]
RUN_TIMEOUT = 300

# The kit's pad models declare the pad pin inout, which Verilator refuses on
# the chip's input ports, so the bench gets plain pad models of its own.
PAD_MODELS = """// Pad models for simulation

module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
"""

# At 10 ns the crossing's 3T to 4T window (30 to 40 ns after byte 9's edge)
# straddles the next ifc_clk edge at 37.04 ns, so both the third and the
# fourth edge occur. At 7.407 ns the window ends at 29.6 ns.
RUNS = [("fourth_edge, core_clk 10 ns", 1,
         ["+scenario=fourth_edge", "+core_period_ps=10000", "+pictures=40", "+need_fourth=1"]),
        ("fourth_edge, core_clk 7.407 ns", 2, ["+scenario=fourth_edge", "+pictures=24"])]
RUNS += [("window_edges, phase set %d" % shift, 11 + shift, ["+scenario=window_edges", "+phase_shift=%d" % shift])
         for shift in range(8)]
RUNS += [("window_edges, core_clk 7.410 ns, phase 7.380 ns", 5,
          ["+scenario=window_edges", "+core_period_ps=7410", "+phase_ps=7380"])]
RUNS += [("reset_both, seed %d" % seed, seed, ["+scenario=reset_both"]) for seed in (21, 22, 23)]
RUNS += [("reset_config, seed %d" % seed, seed, ["+scenario=reset_config"]) for seed in (31, 32)]


def build():
    os.makedirs(WORK, exist_ok=True)
    pads = os.path.join(WORK, "pad_models.sv")
    with open(pads, "w") as handle:
        handle.write(PAD_MODELS)
    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = [os.path.join(ROOT, path) for path in design["files"]]
    sources += [os.path.join(KIT, name + ".v") for name in design["macros"]]
    sources += [SRAM_CORE, os.path.join(ROOT, "checks", "kit_cells.v"), pads,
                os.path.join(ROOT, "tb", "unit", "irq_reset_tb.sv")]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        print("FAIL build: missing %s" % ", ".join(missing), flush=True)
        return None

    # Random initial values stand in for unknowns, since Verilator has two states
    command = PINNING + ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
                         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
                         "--top-module", "irq_reset_tb", "-Mdir", os.path.join(WORK, "obj"), "-o", "irq_reset_sim"]
    print("building the testbench in %s" % os.path.relpath(WORK, ROOT), flush=True)
    started = time.time()
    done = subprocess.run(command + sources, cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(WORK, "build.log"), "w") as handle:
        handle.write(done.stdout + done.stderr)
    if done.returncode != 0:
        errors = [line for line in (done.stdout + done.stderr).splitlines() if "%Error" in line or "error:" in line]
        print("FAIL build: verilator exit %d" % done.returncode, flush=True)
        for line in errors[:10]:
            print("  " + line, flush=True)
        return None
    print("built in %.0f s" % (time.time() - started), flush=True)
    return os.path.join(WORK, "obj", "irq_reset_sim")


def run(program, name, seed, plusargs):
    command = PINNING + [program, "+verilator+rand+reset+2", "+verilator+seed+%d" % seed, "+seed=%d" % seed] + plusargs
    started = time.time()
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT)
        output = done.stdout + done.stderr
        status = done.returncode
    except subprocess.TimeoutExpired as timeout:
        output = (timeout.stdout or b"").decode() if isinstance(timeout.stdout, bytes) else (timeout.stdout or "")
        output += "\nFAIL timed out after %d s\n" % RUN_TIMEOUT
        status = -1
    log = os.path.join(WORK, re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_") + ".log")
    with open(log, "w") as handle:
        handle.write(output)
    scenario = plusargs[0].split("=", 1)[1]
    passed = status == 0 and ("RESULT %s PASS" % scenario) in output and "FAIL" not in output
    return name, passed, output, time.time() - started, log


def main():
    started = time.time()
    program = build()
    if program is None:
        print("0 passed, %d failed" % len(RUNS))
        return 1

    # Run the scenarios four at a time and report each as it ends
    passed = failed = 0
    results = {}
    edges = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        jobs = [pool.submit(run, program, name, seed, plusargs) for name, seed, plusargs in RUNS]
        for job in concurrent.futures.as_completed(jobs):
            name, good, output, seconds, log = job.result()
            results[name] = good
            counts = re.search(r"EDGES third (\d+) fourth (\d+)", output)
            if counts:
                edges[name] = counts.groups()
            print("%s %s (%.1f s, log %s)" % ("PASS" if good else "FAIL", name, seconds, os.path.relpath(log, ROOT)),
                  flush=True)
            for line in output.splitlines():
                if line.startswith(("scenario", "-", " ")) or not line.strip():
                    continue
                print("    " + line, flush=True)
            if good:
                passed += 1
            else:
                failed += 1

    # Summarize in the order of the list
    print("summary:")
    for name, _, _ in RUNS:
        extra = ""
        if name in edges:
            extra = ", irq rose at the third edge %s times and at the fourth %s times" % edges[name]
        print("  %s %s%s" % ("PASS" if results[name] else "FAIL", name, extra))
    print("run time %.0f s" % (time.time() - started))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
