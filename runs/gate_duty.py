#!/usr/bin/env python3
# Clock gate duty from a VCD
# Counts the rising edges of each clock gate's input and gated clock in a
# trace of the chip that holds the clock_gate instances' ports.
import sys
from collections import defaultdict

if len(sys.argv) != 2:
    sys.exit("usage: gate_duty.py TRACE.vcd")

# Find the gates' clock codes in the header
scope = []
watched = defaultdict(list)
with open(sys.argv[1]) as trace:
    for line in trace:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and scope and scope[-1].endswith("_gate") and words[4] in ("clk", "gated_clk"):
            watched[words[3]].append((".".join(scope), words[4]))
        elif words[0] == "$enddefinitions":
            break
    print(f"gate_duty: {len(watched)} clock signals of gates found", file=sys.stderr)

    # Count rising edges
    value = {}
    rises = defaultdict(int)
    for line in trace:
        if line[0] not in "01xz":
            continue
        code = line[1:].strip()
        if code not in watched:
            continue
        if line[0] == "1" and value.get(code) == "0":
            for gate, pin in watched[code]:
                rises[(gate, pin)] += 1
        value[code] = line[0]

if not rises:
    sys.exit("gate_duty: no clock edge of a gate in the trace")
print("gate\tclock_edges\tgated_edges\tduty")
for gate in sorted({gate for gate, _ in rises}):
    clock = rises[(gate, "clk")]
    gated = rises[(gate, "gated_clk")]
    print(f"{gate.split('.dut.')[-1]}\t{clock}\t{gated}\t{gated / clock:.4f}" if clock else f"{gate}\t0\t{gated}\tnone")
