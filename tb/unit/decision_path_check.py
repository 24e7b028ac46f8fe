#!/usr/bin/env python3
# Decision path unit check: stimulus, simulation and comparison with the model

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import bushlark_model as bm  # noqa: E402

MB_WORDS = 300
MB_BASE = 16
HERE = os.path.join(ROOT, "build", "unit", "decision_path")
RTL = ["decision_path", "obmc_decide", "intra_unit", "neighbor_store", "mode_decide", "record_builder"]


def make_picture(rng, width, height):
    w = 16 * width
    h = 16 * height
    yy, xx = np.mgrid[0:h, 0:w]
    ref = 128 + 60 * np.sin(xx / 7.0) * np.cos(yy / 9.0) + rng.normal(0, 12, (h, w))
    ref = np.clip(ref, 0, 255).astype(np.int64)
    cur = np.zeros((h, w), dtype=np.int64)
    truth = {}
    for my in range(height):
        for mx in range(width):
            kind = rng.integers(0, 4)
            if kind == 0:
                block = np.full((16, 16), rng.integers(0, 256)) + rng.integers(-3, 4, (16, 16))
                dx = dy = 0
            elif kind == 1:
                block = rng.integers(0, 256, (16, 16))
                dx = dy = 0
            else:
                dx = int(rng.integers(-20, 21))
                dy = int(rng.integers(-14, 15))
                rows = np.clip(np.arange(16 * my + dy, 16 * my + dy + 16), 0, h - 1)
                cols = np.clip(np.arange(16 * mx + dx, 16 * mx + dx + 16), 0, w - 1)
                block = ref[np.ix_(rows, cols)] + rng.integers(-4, 5, (16, 16))
            cur[16 * my:16 * my + 16, 16 * mx:16 * mx + 16] = np.clip(block, 0, 255)
            truth[(mx, my)] = (dx, dy)
    return ref, cur, truth


def vector_near(rng, dx, dy, spread):
    hx = int(np.clip(2 * dx + rng.integers(-spread, spread + 1), -47, 47))
    hy = int(np.clip(2 * dy + rng.integers(-spread, spread + 1), -31, 31))
    return hx, hy


def searches_for(rng, cfg, ref, cur, truth):
    searches = {}
    for my in range(cfg.height):
        for mx in range(cfg.width):
            dx, dy = truth[(mx, my)]
            if rng.random() < 0.15:
                mv16 = (int(rng.integers(-47, 48)), int(rng.integers(-31, 32)))
            else:
                mv16 = vector_near(rng, dx, dy, 1)
            mv8 = [vector_near(rng, dx, dy, 3) if rng.random() < 0.7 else
                   (int(rng.integers(-47, 48)), int(rng.integers(-31, 32))) for _ in range(4)]
            if rng.random() < 0.1:
                mv16 = (47 if rng.random() < 0.5 else -47, 31 if rng.random() < 0.5 else -31)
            window = bm.reference_window(ref, cfg, mx, my)
            block = cur[16 * my:16 * my + 16, 16 * mx:16 * mx + 16]
            sad16 = bm.sad(window, block, None, *mv16)
            searches[(mx, my)] = bm.SearchResult(mx, my, (0, 0), [(0, 0)] * 4, mv16, sad16, mv8)
    return searches


def decide_all(cfg, ref, cur, searches):
    records = []
    above_row = [None] * cfg.width
    for my in range(cfg.height):
        row = []
        for mx in range(cfg.width):
            block = cur[16 * my:16 * my + 16, 16 * mx:16 * mx + 16]
            right = searches[(mx + 1, my)].mv16 if mx + 1 < cfg.width else None
            left = row[-1] if row else None
            record = bm.decide_macroblock(ref, block, cfg, mx, my, searches[(mx, my)],
                                          left, above_row[mx], right)
            above_intra = above_row[mx] if above_row[mx] is not None and above_row[mx].mode == bm.MODE_INTRA else None
            left_intra = left if left is not None and left.mode == bm.MODE_INTRA else None
            record.all_costs = bm.intra_costs(record.rw, record.cl, above_intra, left_intra)
            row.append(record)
        records += row
        above_row = row
    return records


def write_stimulus(path, cfg, ref, cur, searches, settings):
    words = [0] * MB_BASE
    words[0:12] = [cfg.width, cfg.height, cfg.annex_f, cfg.annex_i, cfg.intra_bias, cfg.four_bias,
                   settings["latency"], settings["gnt"], settings["valid"], settings["ready"], 0,
                   settings["gap"]]
    for my in range(cfg.height):
        for mx in range(cfg.width):
            block = cur[16 * my:16 * my + 16, 16 * mx:16 * mx + 16]
            search = searches[(mx, my)]
            entry = [int(v) for v in block.flatten()]
            entry += [search.mv16[0] & 0x7F, search.mv16[1] & 0x7F]
            entry += [v[0] & 0x7F for v in search.mv8] + [v[1] & 0x7F for v in search.mv8]
            entry += [search.sad16]
            entry += [0] * (MB_WORDS - len(entry))
            words += entry
    words += [int(v) for v in ref.flatten()]
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:08x}\n")


def build(sim_dir, simulator):
    sources = [os.path.join(ROOT, "rtl", name + ".sv") for name in RTL]
    sources.append(os.path.join(ROOT, "tb", "unit", "decision_path_tb.sv"))
    if simulator == "icarus":
        os.makedirs(sim_dir, exist_ok=True)
        print("building the testbench with Icarus", flush=True)
        result = subprocess.run(["iverilog", "-g2012", "-gno-assertions", "-s", "decision_path_tb", "-o",
                                 os.path.join(sim_dir, "sim.vvp")] + sources, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stderr[-4000:])
            raise SystemExit("FAIL build")
        return [ "vvp", "-n", os.path.join(sim_dir, "sim.vvp")]
    os.makedirs(sim_dir, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "3", "--assert", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "decision_path_tb", "-Mdir", sim_dir, "-o", "sim"] + sources
    print("building the testbench", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit("FAIL build")
    return [os.path.join(sim_dir, "sim")]


def run_case(name, seed, width, height, annex_f, annex_i, settings, sim_dir):
    rng = np.random.default_rng(seed)
    ref, cur, truth = make_picture(rng, width, height)
    cfg = bm.Config(width=width, height=height, annex_f=annex_f, annex_i=annex_i)
    searches = searches_for(rng, cfg, ref, cur, truth)

    # pick biases from a first pass so that every mode turns up
    first = decide_all(cfg, ref, cur, searches)
    gaps = sorted(r.inter_error - r.activity for r in first)
    cfg.intra_bias = int(max(0, min(65535, gaps[len(gaps) // 3])))
    if annex_f:
        four_gaps = sorted(r.e1 - r.e4 for r in first)
        cfg.four_bias = int(max(0, min(65535, four_gaps[len(four_gaps) // 2])))
    records = decide_all(cfg, ref, cur, searches)

    case_dir = os.path.join(HERE, "cases", name)
    os.makedirs(case_dir, exist_ok=True)
    write_stimulus(os.path.join(case_dir, "stim.hex"), cfg, ref, cur, searches, settings)
    print(f"case {name}: {cfg.describe()}, latency {settings['latency']}", flush=True)
    result = subprocess.run(sim_dir, cwd=case_dir, capture_output=True, text=True,
                            timeout=600)
    log = result.stdout + result.stderr
    with open(os.path.join(case_dir, "sim.log"), "w") as handle:
        handle.write(log)

    failures = []
    recs = {}
    dbg = {}
    rddone = {}
    for line in log.splitlines():
        part = line.split()
        if not part:
            continue
        if part[0] == "REC":
            recs[int(part[1])] = (int(part[2], 16), int(part[3]), int(part[4]))
        elif part[0] == "DBG":
            dbg[int(part[1])] = [int(v) for v in part[2:]]
        elif part[0] == "RDDONE":
            rddone[int(part[1])] = (int(part[2]), int(part[3]))
        elif "FAIL" in line or "Assertion" in line or "%Error" in line:
            failures.append(line)
    if result.returncode != 0:
        failures.append(f"simulator exit {result.returncode}")

    modes = [0, 0, 0]
    preds = [0, 0, 0, 0]
    cycles = []
    for n, record in enumerate(records):
        modes[record.mode] += 1
        preds[record.intra_pred] += 1
        if n not in recs:
            failures.append(f"mb {n}: no record")
            continue
        value, last, latency = recs[n]
        cycles.append(latency)
        if value != record.value():
            failures.append(f"mb {n}: record {value:020x} expected {record.value():020x}")
        if last != (n == len(records) - 1):
            failures.append(f"mb {n}: last_in_pic {last}")
        e1, e4, act, cdc, cv, ch = dbg.get(n, [None] * 6)
        if annex_f and (e1, e4) != (record.e1, record.e4):
            failures.append(f"mb {n}: E1 {e1} E4 {e4} expected {record.e1} {record.e4}")
        if act != record.activity:
            failures.append(f"mb {n}: A {act} expected {record.activity}")
        if (cdc, cv, ch) != tuple(record.all_costs):
            failures.append(f"mb {n}: costs {(cdc, cv, ch)} expected {record.all_costs}")
        if n not in rddone:
            failures.append(f"mb {n}: no dec_rd_done")
    if annex_f and rddone:
        total_reads = max(v[1] for v in rddone.values())
        if total_reads != 296 * len(records):
            failures.append(f"reads {total_reads} expected {296 * len(records)}")
    print(f"  modes one/four/intra {modes}, predictions {preds}, "
          f"record cycles min {min(cycles) if cycles else '-'} max {max(cycles) if cycles else '-'}, "
          f"read cycles {sorted(set(v[0] for v in rddone.values()))[:3]}...", flush=True)
    for line in failures[:20]:
        print("  " + line)
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    args = parser.parse_args()
    sim_dir = build(os.path.join(HERE, "obj_" + args.simulator), args.simulator)
    cases = [
        ("f1_i1_lat3", 1, 5, 3, 1, 1, dict(latency=3, gnt=100, valid=100, ready=100, gap=400)),
        ("f1_i1_stall", 2, 4, 4, 1, 1, dict(latency=7, gnt=60, valid=70, ready=40, gap=400)),
        ("f0_i1", 3, 5, 3, 0, 1, dict(latency=3, gnt=100, valid=100, ready=60, gap=400)),
        ("f1_i0_w1", 4, 1, 5, 1, 0, dict(latency=1, gnt=90, valid=90, ready=80, gap=400)),
        ("f1_i1_w2", 5, 2, 4, 1, 1, dict(latency=12, gnt=80, valid=50, ready=100, gap=400)),
        ("f0_i1_w1", 6, 1, 4, 0, 1, dict(latency=2, gnt=100, valid=100, ready=30, gap=400)),
    ]
    passed = failed = 0
    for case in cases:
        if run_case(*case, sim_dir=sim_dir):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
