#!/usr/bin/env python3
# Clock gate duty check

import argparse
import json
import os
import re
import subprocess
import sys
import time

from irq_reset_check import KIT, PAD_MODELS, ROOT, SRAM_CORE

WORK = os.path.join(ROOT, "build", "unit", "gate_duty")
PINNING = ["taskset", "-c", "0-5"]
BUILD_TIMEOUT = 900
RUN_TIMEOUT = 180
# Allow a quarter of a small figure, at least 0.1 point and at most 1 point
TOLERANCE_SHARE = 0.25
TOLERANCE_MIN = 0.1
TOLERANCE_MAX = 1.0
SECTION = "Clock gating"
READ_GATE = "u_rdata_gate"


class PlanError(Exception):
    pass


def section_lines(lines, title):
    underline = re.compile(r"^([=\-~^\"'`#*+])\1*\s*$")
    headings = [i for i in range(len(lines) - 1)
                if lines[i].strip() and underline.match(lines[i + 1])
                and len(lines[i + 1].strip()) >= len(lines[i].strip())]
    for position, start in enumerate(headings):
        if lines[start].strip() == title:
            end = headings[position + 1] if position + 1 < len(headings) else len(lines)
            return lines[start + 2:end]
    raise PlanError("no section \"%s\"" % title)


def list_table(lines):
    starts = [i for i, line in enumerate(lines) if line.strip() == ".. list-table::"]
    if not starts:
        raise PlanError("no list-table in the section")

    # Collect the cells row by row
    header_rows = None
    rows = []
    for line in lines[starts[0] + 1:]:
        if not line.strip():
            continue
        if not line[0].isspace():
            break
        text = line.strip()
        if text.startswith(":header-rows:"):
            header_rows = text.split(":", 2)[2].strip()
        elif text == "*" or text.startswith("* -"):
            rest = text[1:].strip()
            if not rest.startswith("-"):
                raise PlanError("row without a first cell: %s" % text)
            rows.append([rest[1:].strip()])
        elif text == "-" or text.startswith("- "):
            if not rows:
                raise PlanError("cell before the first row: %s" % text)
            rows[-1].append(text[1:].strip())
        elif rows:
            rows[-1][-1] = (rows[-1][-1] + " " + text).strip()
        else:
            raise PlanError("unexpected line before the rows: %s" % text)
    if header_rows != "1":
        raise PlanError("the table needs exactly one header row")
    if len(rows) < 2:
        raise PlanError("the table has no body rows")
    width = len(rows[0])
    for row in rows:
        if len(row) != width:
            raise PlanError("row of %d cells where the header has %d: %s" % (len(row), width, row))
    return rows[0], rows[1:]


def literals(cell, what):
    if not re.fullmatch(r"``[^`]+``(\s*(,|,?\s*and)\s*``[^`]+``)*", cell):
        raise PlanError("cannot read the %s cell \"%s\"" % (what, cell))
    return re.findall(r"``([^`]+)``", cell)


def expand(unit):
    ranges = re.findall(r"\[(\d+)\.\.(\d+)\]", unit)
    if not ranges:
        return [unit]
    if len(ranges) > 1:
        raise PlanError("more than one index range in \"%s\"" % unit)
    first, last = int(ranges[0][0]), int(ranges[0][1])
    if last < first:
        raise PlanError("empty index range in \"%s\"" % unit)
    return [re.sub(r"\[\d+\.\.\d+\]", "[%d]" % i, unit) for i in range(first, last + 1)]


def open_range(cell):
    found = re.fullmatch(r"(\d+(?:\.\d+)?)%?(?:\s+to\s+(\d+(?:\.\d+)?))?%", cell)
    if not found:
        raise PlanError("cannot read the open cell \"%s\"" % cell)
    low = float(found.group(1))
    high = float(found.group(2)) if found.group(2) else low
    if high < low:
        raise PlanError("open range \"%s\" runs backwards" % cell)
    return low, high


def read_plan(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    header, body = list_table(section_lines(lines, SECTION))
    columns = {name.strip().lower(): i for i, name in enumerate(header)}
    for name in ("unit", "gate", "open"):
        if name not in columns:
            raise PlanError("the table has no \"%s\" column" % name)

    # Give every gate instance its planned range
    plan = {}
    unit = None
    for row in body:
        unit_cell = row[columns["unit"]]
        if unit_cell:
            unit = literals(unit_cell, "unit")
            if len(unit) != 1:
                raise PlanError("more than one unit in \"%s\"" % unit_cell)
            unit = unit[0]
        if unit is None:
            raise PlanError("the first row has no unit")
        instances = expand(unit)
        gates = literals(row[columns["gate"]], "gate")
        figure = row[columns["open"]]
        low, high = open_range(figure)

        # Hold "N x" flop counts to the unit's index range
        if "flops" in columns:
            repeat = re.match(r"(\d+)\s*x\b", row[columns["flops"]])
            if repeat and int(repeat.group(1)) != len(instances):
                raise PlanError("\"%s\" flops for %d instances of %s" % (row[columns["flops"]], len(instances), unit))

        for instance in instances:
            for gate in gates:
                name = instance + "." + gate
                if name in plan:
                    raise PlanError("%s appears twice" % name)
                plan[name] = (low, high, figure)
    return plan


def sources(rtl_dir):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    files = []
    for path in design["files"]:
        if rtl_dir and path.startswith("rtl/"):
            files.append(os.path.join(rtl_dir, path[len("rtl/"):]))
        else:
            files.append(os.path.join(ROOT, path))
    files += [os.path.join(KIT, name + ".v") for name in design["macros"]]
    files += [SRAM_CORE, os.path.join(ROOT, "checks", "kit_cells.v"), os.path.join(WORK, "pad_models.sv")]
    files += [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    files.append(os.path.join(ROOT, "tb", "unit", "gate_duty_bind.sv"))
    options = ["-I" + os.path.join(ROOT, path) for path in design.get("inc", []) + design["bench"].get("inc", [])]
    for defines in (design.get("defines"), design["bench"].get("defines")):
        if isinstance(defines, dict):
            options += ["-D%s=%s" % item for item in defines.items()]
        elif defines:
            options += ["-D" + define for define in defines]
    return design, files, options


def build(rtl_dir):
    os.makedirs(WORK, exist_ok=True)
    with open(os.path.join(WORK, "pad_models.sv"), "w") as handle:
        handle.write(PAD_MODELS)
    design, files, options = sources(rtl_dir)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print("FAIL build: missing %s" % ", ".join(missing), flush=True)
        return None, design

    # Build the top-level bench with a counter bound into every gate
    command = PINNING + ["verilator", "--binary", "--timing", "-j", "6", "--timescale",
                         design["bench"].get("timescale", "1ns/1ps"), "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint",
                         "-Wno-style", "--top-module", design["bench"]["top"], "-Mdir", os.path.join(WORK, "obj"),
                         "-o", "gate_duty_sim"] + options
    print("building the testbench with %s in %s" % (rtl_dir or "rtl", os.path.relpath(WORK, ROOT)), flush=True)
    started = time.time()
    try:
        done = subprocess.run(command + files, cwd=ROOT, capture_output=True, text=True, timeout=BUILD_TIMEOUT)
    except FileNotFoundError as error:
        print("FAIL build: %s" % error, flush=True)
        return None, design
    except subprocess.TimeoutExpired:
        print("FAIL build: timed out after %d s" % BUILD_TIMEOUT, flush=True)
        return None, design
    with open(os.path.join(WORK, "build.log"), "w") as handle:
        handle.write(done.stdout + done.stderr)
    if done.returncode != 0:
        lines = (done.stdout + done.stderr).splitlines()
        errors = [line for line in lines if "%Error" in line or "error:" in line] or lines[-5:]
        print("FAIL build: verilator exit %d" % done.returncode, flush=True)
        for line in errors[:10]:
            print("  " + line, flush=True)
        return None, design
    print("built in %.0f s" % (time.time() - started), flush=True)
    return os.path.join(WORK, "obj", "gate_duty_sim"), design


def run(program, design):
    workload = [entry for entry in design["bench"]["plusargs"] if "+test=workload" in entry.split()]
    if len(workload) != 1:
        print("FAIL run: design.json lists %d workload runs" % len(workload), flush=True)
        return None
    plusargs = workload[0].split() + ["+period_ns=%s" % design["clocks"][0]["period_ns"]]
    print("running %s" % " ".join(plusargs), flush=True)
    started = time.time()
    try:
        done = subprocess.run(PINNING + [program] + plusargs, cwd=ROOT, capture_output=True, text=True,
                              timeout=RUN_TIMEOUT)
        output = done.stdout + done.stderr
        status = done.returncode
    except subprocess.TimeoutExpired:
        output = "FAIL timed out after %d s\n" % RUN_TIMEOUT
        status = -1
    log = os.path.join(WORK, "workload.log")
    with open(log, "w") as handle:
        handle.write(output)
    if status != 0 or "BENCH PASS" not in output or "BENCH FAIL" in output:
        print("FAIL run: exit %d, log %s" % (status, os.path.relpath(log, ROOT)), flush=True)
        for line in output.splitlines()[-5:]:
            print("  " + line, flush=True)
        return None
    print("ran in %.1f s, log %s" % (time.time() - started, os.path.relpath(log, ROOT)), flush=True)
    return output


def read_counts(output):
    counts = {}
    pattern = re.compile(r"GATE_DUTY clock (\d+) enable (\d+) open (\d+) gated (\d+) (\S+)\.u_duty_counter$")
    for line in output.splitlines():
        found = pattern.match(line.strip())
        if found:
            clock, enable, opened, gated = (int(value) for value in found.groups()[:4])
            counts[found.group(5)] = (clock, enable, opened, gated)
    return counts


def short_name(path):
    # Drop a generate block that holds only the gate, as in the result FIFO
    parts = path.split(".")
    if len(parts) > 2 and parts[-2].startswith("g_") and "[" not in parts[-2]:
        del parts[-2]
    return ".".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Compare the clock gates' open duty with the plan")
    parser.add_argument("--plan", default=os.path.join(ROOT, "doc", "plan.rst"))
    parser.add_argument("--rtl", default=None)
    arguments = parser.parse_args()
    started = time.time()

    # Read the planned duties
    try:
        plan = read_plan(arguments.plan)
    except (OSError, PlanError) as error:
        print("FAIL plan: %s" % error, flush=True)
        print("0 passed, 1 failed")
        return 1
    source = os.path.abspath(arguments.plan)
    if source.startswith(ROOT + os.sep):
        source = os.path.relpath(source, ROOT)
    print("plan: %d gate instances in section \"%s\" of %s" % (len(plan), SECTION, source), flush=True)

    # Build and run the workload
    program, design = build(os.path.abspath(arguments.rtl) if arguments.rtl else None)
    output = run(program, design) if program else None
    counts = read_counts(output) if output else {}
    if not counts:
        if output:
            print("FAIL run: no gate counts printed", flush=True)
        print("0 passed, %d failed" % len(plan))
        return 1

    # Match each simulated gate with its plan entry
    matched = {}
    passed = failed = 0
    read_gates = []
    for path in sorted(counts):
        clock, enable, opened, gated = counts[path]

        # The latch model's own output must agree with the sampled enable
        if gated != opened:
            print("FAIL %s: %d open edges but %d gated edges" % (path, opened, gated), flush=True)
            failed += 1

        if path.endswith("." + READ_GATE):
            read_gates.append(path)
            continue
        name = short_name(path)
        entries = [entry for entry in plan if name == entry or name.endswith("." + entry)]
        if len(entries) != 1:
            print("FAIL %s: %s the plan's table" % (path, "not in" if not entries else "ambiguous in"), flush=True)
            failed += 1
            continue
        if entries[0] in matched:
            print("FAIL %s: %s is simulated twice" % (path, entries[0]), flush=True)
            failed += 1
            continue
        matched[entries[0]] = path

    # Compare the duties
    print("     %-40s %9s %9s  %s" % ("gate", "enable %", "open %", "plan"), flush=True)
    for entry in plan:
        low, high, figure = plan[entry]
        if entry not in matched:
            print("FAIL %s: in the plan but not simulated" % entry, flush=True)
            failed += 1
            continue
        clock, enable, opened, gated = counts[matched[entry]]
        if clock == 0:
            print("FAIL %s: no clock edge" % entry, flush=True)
            failed += 1
            continue
        duty = 100.0 * opened / clock
        tolerance = min(TOLERANCE_MAX, max(TOLERANCE_MIN, TOLERANCE_SHARE * low))
        good = low - tolerance <= duty <= high + tolerance
        print("%s %-40s %9.2f %9.2f  %s" % ("PASS" if good else "FAIL", entry, 100.0 * enable / clock, duty, figure),
              flush=True)
        if good:
            passed += 1
        else:
            failed += 1

    # Report the SRAM read gates without a limit
    for path in read_gates:
        clock, enable, opened, gated = counts[path]
        if clock == 0:
            print("FAIL %s: no clock edge" % path, flush=True)
            failed += 1
            continue
        print("     %-40s %9.2f %9.2f  not compared" % (path.split(".dut.")[-1], 100.0 * enable / clock,
                                                        100.0 * opened / clock), flush=True)

    cycles = sorted({counts[path][0] for path in counts})
    print("core cycles %s, %d register-group gates, %d SRAM read gates" %
          (", ".join(str(value) for value in cycles), len(matched), len(read_gates)))
    print("run time %.0f s" % (time.time() - started))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
