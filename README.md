# Bushlark-MVE

Bushlark-MVE is an H.263 motion-vector and mode coprocessor for videophone
encoders, built as a chip of its own in IHP SG13G2. For every macroblock of a
4CIF picture at 30 frames/s it returns the mode, one or four half-pixel
vectors and the advanced-intra prediction mode in a ten-byte record. The host
streams the current macroblock and new reference strips over a 16-bit pixel
port, and reads the records from an 8-bit result port. The core runs at
135 MHz and both ports at 27 MHz. The die holds eight SRAMs, about 80,000
standard cells and a ring of 49 pads.

![Routed die of run 20 with seal ring and fill: SRAM column near the west edge, logic east of it, pad ring](runs/layout_run20.png)

The design is not signed off. Release 1.3 (commit 7b7ca42, run 15) is the
latest release. Main holds the RTL of the next release, 2.0: the picture
interrupt waits until byte 9 of the picture's last record has left the
result port, and 52 clock gates (the plan's section "Clock gating") are to
bring power at the workload to at most 108 mW (the specification's
`power_mw` goal, 15% below release 1.3's 127.0 mW). `make signoff` builds
this RTL to GDS with a single sign-off configuration, `bushlark`.

Run 20 (`runs/run20_ring_spacing.rst`) is main's layout, the whole flow
of commit 7732c45 from an empty build folder on 8 threads. `signoff run` on
it gives `SIGNOFF OPEN` with 29 passed, `record` among them (at commit
7806b20).
Setup and hold in both modes at all three corners, clocks, slew,
capacitance and fanout, parasitics, DRC, LVS, equivalence with the
resynthesized RTL, gate simulation, crossings, antennas, IR drop and power
(94.42 mW at the workload) pass. Open is `top_layer`, which counts the
ports on their bond pads (a `tool:` row; the own check of the routed wires
passes). The core ring's TopMetal2 segments stand 5.0 um apart, and the own
check of the kit's rule TM2.bR, which `signoff`'s DRC does not report,
passes on the final GDS. Of the own checks, only the SRAM diode joins fail:
13 of the 1,034 SRAM antenna diodes join their pin only above Metal2.
Release 2.0 is not cut.

## Targets and results

Run 20's sign-off figures come from `signoff run` at commit 7732c45 on its
final database, and its own-check figures from `make own-checks` on the
same database; `runs/signoff.csv` holds run 20's record, written by `signoff run
--record` on the same database (commit 7806b20). Release 1.3's come from run
15, the flow of commit 77b4987 (stages as in commit 656ddb6), with ECO 1
on release 1.2's database, and its `--record` run in `runs/signoff.csv` at
commit 7b7ca42.

| target | specification | main, run 20 | release 1.3, run 15 | status (main) |
| --- | --- | --- | --- | --- |
| throughput, core cycles a macroblock | at most 2,700 | 2,562 | 2,562 | met on RTL |
| record latency after its last reference word | at most 10,800 cycles | 3,046 | 3,046 | met on RTL |
| picture interrupt | after byte 9 of the picture's last record moves, at the third or fourth `ifc_clk` edge | every case of the interface section passes on the RTL and the final netlist (`bench` 16 of 16, `gatesim` 24 of 24) | third edge in every bench run; every case passes | met on RTL and gates |
| testbench on the RTL and the final netlist | all pass | all pass (`bench`, `gatesim`) | all pass | met |
| mutants caught, coverage | limits in `signoff/bushlark.limits.toml` | pass (mutants 93.3%, control mutants 95%) | pass (mutants 90%, control mutants 95%) | met |
| equivalence, RTL match of the final netlist | pass | pass | pass, with the resynthesized patched RTL | met |
| die, fixed at RTL freeze | 2,487 um square (`die_area_um2` at most 6,185,170) | 2,487 um | 2,487 um | met |
| SRAM area, logic cells | at least 637,000 um2, at most 66,000 | 637,731 um2, 57,342 | 637,731 um2, 57,304 | met |
| detailed route and antennas | no violation | 0 router violations; `antenna` passes | the same | met |
| SRAM antenna diodes joined on Metal2 or below | every diode | 1,021 of 1,034 | 1,020 of 1,034 | open |
| signal layers | Metal1 to Metal5 | no signal or clock wire above Metal5 (own check); `signoff` counts the 35 ports on their TopMetal2 bond pads | the same | open (tool row) |
| setup, every mode and corner | WNS at least 0 | +0.102 ns (functional mode, slow corner); shift mode +0.368 ns | +0.106 ns | met |
| hold, every mode and corner | WNS at least 0 | +0.0447 ns (fast corner, both modes) | +0.0188 ns (fast corner) | met |
| clock insertion from each pad | at most 3.5 ns | core 3.283 ns, interface 1.495 ns, at slow | core 2.663 ns, interface 1.535 ns, at slow | met |
| clock skew per domain, flops and SRAM pins | at most 0.6 ns | core 0.440 ns slow, 0.318 ns typical, 0.238 ns fast; interface 0.219 ns slow | core 0.567 ns slow, 0.379 ns typical, 0.270 ns fast; interface 0.408 ns slow | met |
| clock-pin slew at typical | at most 150 ps | 99.1 ps | 104.9 ps | met |
| slew, capacitance and fanout | Liberty's limits, 300 fF, fanout 8 | no pin over (`electrical` 19 of 19) | no pin over | met |
| hold buffers | under 8% of cell area | 801 buffers, 1.00% | 298 buffers, 0.38%; the ECO's two delay cells (33 um2) are not counted by the check, and take it to 0.383% | met |
| scan chains | eight, shift simulation passes | 55 passed, 0 failed | 55 passed, 0 failed | met |
| no unknown control output after reset (four-state) | none | 16 passed, 0 failed | 16 passed, 0 failed | met |
| static IR drop per rail | at most 3% | 0.78% (9.3 mV) | 0.95% (11.4 mV) | met |
| power at the workload | at most 108 mW (`power_mw`) | 94.42 mW at typical: clock 39.71, registers 27.54, SRAMs 16.13, combinational 10.92, pads 0.11; 39,730 nJ over 420,784 ns | 127.0 mW at typical | met |
| cell area, placed cells | reported | 1,313,758 um2, 81,270 | 1,278,112 um2, 79,797 | reported |
| LVS | clean | pass | pass | met |
| DRC, metal density included | clean, no waiver | pass | pass | met |
| TopMetal2 space beside a line wider than 5.0 um over more than 50 um (kit rule TM2.bR) | 5.0 um | 0 places (own check on the final GDS; the core ring's segments 5.0 um apart) | not checked on its GDS; its ring is drawn 2.0 um apart, as at commit 3a180e0, whose layout has 2 places (known issue) | met |

The frozen check against release 1.2's database and the size of ECO 1 were
release 1.3's targets (both met in run 15); main is built from its RTL and
has no ECO. The floorplan check (die, utilization, pads, SRAM order,
channels, pin edges, keep-outs, result-side registers, scan flops, routing
layers) runs on the final database in `make signoff`: 40 passed, 0 failed in
run 20.

## Open items

- SRAM antenna diodes: 13 join their pin only above Metal2 in run 20 (10
  SRAM inputs and 3 read-register gates) and 14 in release 1.3 (10 and 4). A
  diode that joins its gate only above Metal2 does not protect it while
  Metal1 and Metal2 are etched; the kit's antenna rules, which `signoff`
  runs, pass. Four ways were tried: two drawings of
  the joint before routing (`runs/run07_channels.rst`), Metal2 jumpers clear
  of every other net on the routed database (2 of 39,
  `runs/run09_margins.rst`), and the stage `13_joins`, which draws jumpers
  across other signal nets and routes those nets again
  (`runs/run11_diode_joins.rst`). The last took the count from 39 to 14.
  What limits it: the detailed router moves jumpered nets again while it
  repairs the rerouted ones, the ECO's reroute moves others, and at the
  final stage no Metal2 path to the remaining 13 keeps the spacing to the
  other nets' wires.
- `top_layer` is a `tool:` row: the item counts the ports on their bond
  pads. Tried again with `signoff` 1.6d in runs 15, 18, 19 and 20, with
  the same count.
- The ECO's clock balance takes each buffer to add 0.15 ns at the slow
  corner, read on one database (0.135 ns), and the register tree's upper
  nets east of the window SRAMs still route round the congestion there: the
  balance delays the rest of the domain to meet them, so core insertion at
  the slow corner is 3.283 ns in run 20 against the limit of 3.5 ns.
- ECO 1 of release 1.3 moved the wires of 15 nets whose pins it did not
  change (83 rerouted in all, against its goal of at most 100; 120 in run
  14). Seven lie within 10 um of a new cell and three within 50 um, where
  the router's repair passes rip up every net at a violation; five changed
  a few segments 370 to 1,075 um from any new cell. Neither a `FIXED` wire
  type nor `dont_touch` keeps the detailed router off a net (run 15's
  trials).
- Weak points of the testbench for the picture interrupt, all cases
  passing: `irq` always rose at the third `ifc_clk` edge, so the fourth,
  which the bound allows, is never seen; no packet is placed exactly at the
  edges of the in-time and late windows or inside the free-order window;
  the bench takes a clear or configuration packet with every earlier packet
  read as read two cycles after its last word, which the specification
  states only for a header; both resets together and a reset during a
  configuration packet are not run.
- Surviving mutants. Run 20's sign-off run lists three, the same as runs
  18 and 19's: 6 and 15 among all mutants and 96 among the control mutants.
  Number 6 cannot change an output, by the RTL: the parser's slot lookup
  term is implied by the other term (a check of that condition, added to a
  scratch copy of the RTL, never fired in the twelve bench runs in which it
  was tried). Number 15 changes only when `pix_ready` rises, which the
  interface specification leaves free, so no test can hold it without a
  new rule there. Number 96 inverts bit 1 of the intra unit's `load_word`
  while `issue_count` counts down from 4: read from the RTL, the bit toggles
  four times and is back before `load_req` rises, and in those cycles the
  word reaches only the coefficient SRAM's address while that SRAM is not
  enabled; no check of that was run in simulation.

## Earlier releases

Each release is named by its commit, since the repository holds no tags.
To rebuild one, check its commit out in a worktree of its own, with a
`build/` link to an empty folder, and run `make signoff` there, for
example `git worktree add ../bushlark-1.3 7b7ca42`. Release 1.3's
`make signoff` builds release 1.2's database and then ECO 1 on it, as run
15 did. The databases, GDS and views come out as the run records give
them. The `signoff` runs there stop at their first item, `lock`, because
the locked files have changed since: they now hold release 1.3's testbench
and the `power_mw` goal (tried on a worktree of 7b7ca42, where `lock`
reports `signoff/bushlark.limits.toml` and `tb/bushlark_tb.sv` changed and
runs nothing after it). Each release's sign-off results are those of its
run record and `runs/signoff.csv`.

## Release 1.3

Release 1.3 is commit 7b7ca42; releases are named by commit, since the
repository holds no tags. It is built from commit 77b4987 (run 15); the
release commit adds the run's records, pictures and documents. Against
release 1.2, the picture interrupt waits until byte 9 of the picture's last
record has been accepted on the result port (the interface specification,
section "Picture interrupt from release 1.3"), made as ECO 1 on release
1.2's routed database: 38 cells and 2 antenna diodes added and 1 removed,
with no base cell moved and 83 nets rerouted. The base configuration
`bushlark` gives run 13's figures again on the rebuilt base. The recorded
runs of both configurations (`--record`) and one `signoff run --release`
on each give:

| configuration | `--record` | `--release` |
| --- | --- | --- |
| `bushlark` (release 1.2's database) | `SIGNOFF OPEN`, 28 passed; open: `routing` | `SIGNOFF FAIL`, 29 passed; failed: `routing` |
| `bushlark_eco1` (release 1.3) | `SIGNOFF OPEN`, 29 passed; open: `routing` | `SIGNOFF FAIL`, 30 passed; failed: `routing` |

The ECO's first `--record` run failed `goals` only on the pending row of
run 14's missed goal, which nothing failed under any more; the row was
removed and the run made again (run record). A release allows no open item,
so the `--release` runs fail on the `top_layer` `tool:` row. The hand-off
views come from `make eco-handoff` on the ECO's database;
`runs/padlist.txt` and `runs/clock_report.txt` are copies of two of them.

Commit c5bff66 held the records of release 1.3's first build (run 14),
whose ECO rerouted 120 nets against its own goal of at most 100, so that
build did not meet the release's bar and is replaced by this one. Run 15's
ECO puts each new cell on a site clear of other nets' Metal2 and adds the
antenna diodes before routing, in a second pass from the base, instead of a
repair round on the routed database (`runs/run15_release.rst`).

### Known issues of release 1.3

- `bushlark:drc:rule/TM2.bR`: the core ring's 10 um VDD and VSS segments
  stand 2.0 um apart on TopMetal2 along the north and south sides, against
  the 5.0 um that the kit's rule TM2.bR asks beside a line wider than 5.0 um
  over a run of more than 50 um. The layout of commit 3a180e0, drawn by the
  same grid script, has it at two places, (1243.44, 347.38) and
  (1243.44, 2139.86);
  release 1.3's GDS was not checked for it, and its grid script
  (`flow/pdn.tcl` at commit 7b7ca42) draws the ring with the same spacing.
  `signoff`'s DRC does not report it. Main's ring has 5.0 um (run 20).

## Release 1.2

Release 1.2 is commit 573a3e0. It is built from commit 7009654 (run 13); the
release commit adds only the run's records, pictures, pending list and
documents. The recorded sign-off run of this build gives `SIGNOFF OPEN`
(28 passed; open: `routing`, whose `top_layer` item is the `tool:` row;
the whole run before it gave 29 passed, `record` included). No
`signoff run --release` was made on this build. Against release 1.1, SRAM diodes joined only above Metal2 fell from 39 to
14, hold at the fast corner has 18.8 ps to spare (4.0 ps), and the
hand-off timing models no longer carry the constraints' board driver. The
hand-off views come from `make handoff` on the same database;
`runs/padlist.txt` and `runs/clock_report.txt` are copies of two of them.
`signoff/pending` holds exactly this run's misses.

## Release 1.1

Release 1.1 is commit 6c6bbb2. It is built from commit 54a5fc8 (run 10); the
release commit adds only the run's records, pictures, pending list and
documents. The
recorded sign-off run of this build gives `SIGNOFF OPEN` (28 passed; open:
`routing`, whose `top_layer` item is the `tool:` row), and the one
`signoff run --release` after it gives `SIGNOFF FAIL` (29 passed; failed: `routing`), since a release
allows no open item. Against release 1.0, the `electrical` miss is closed
(repair at global route with margins from the measured detour, and the ECO
splitting nets within 25% of a limit), hold at the fast corner has 4.0 ps
to spare (1.8 ps), and every SRAM diode is on its pin's net. The hand-off
views come from `make handoff` on the same database; `runs/padlist.txt` and
`runs/clock_report.txt` are copies of two of them. `signoff/pending` holds
exactly this run's misses. Its sign-off runs list four surviving mutants:
6, 15 and 17 among all mutants and 97 among the control mutants, each
standing for the reason given under Open items; number 94 is caught.

## Release 1.0

Release 1.0 is commit 372d54b. It is built from commit d2f9fa1 (run 8); the
release commit adds only the run's records, pictures, pending list and
documents. The recorded sign-off run of this build gives
`SIGNOFF OPEN` (27 passed; open: `electrical`, `routing`), and the one
`signoff run --release` gives `SIGNOFF FAIL` (28 passed; failed: `routing`,
`electrical`), since a release allows no open item. The hand-off views come
from `make handoff` on the same database; `runs/padlist.txt` and
`runs/clock_report.txt` are copies of two of them. `signoff/pending` holds
exactly this run's misses. Every sign-off run of this build also lists five
surviving mutants (`mutants` passes at 90%, within its limit): numbers 6, 15 and 17
among all mutants and 94 and 97 among the control mutants, in
`packet_parser`, `current_loader`, the `u_cur1` read clock gate,
`window_loader` and `intra_unit`. No test has yet been written to catch
them.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD-flow-scripts, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK.

- Test command (CI): `make ci`. It runs the testbench, mutants and coverage
  through `signoff`, the unit benches (`make unit`: the picture interrupt
  and resets, and each clock gate's duty against the plan), the model's
  self-check, a regeneration of the test cases, and the flow from synthesis
  to detailed placement with the floorplan check and an early sign-off run
  on the placed database. `.ci/run` on a clean clone of commit 49010ac,
  with an empty HOME, took 9 minutes 24 seconds on 8 threads.
- `make bench` runs only the testbench.
- `make place` builds the placed database in `build/flow/`, `make cts` the
  clock trees, `make groute` the global route, and `make route` and
  `make gds` the later stages.
- `make handoff` writes the hand-off set into `build/handoff/` from the
  final database: GDS, netlists with and without supplies, SDC per mode,
  SPEF per RC corner, Liberty per corner, abstract LEF, pad list and clock
  report, and lists each with its size (run 7: four minutes).
  `make handoff-record RUN="run N"` copies the pad list and the clock
  report into `runs/`.
- `make signoff` builds the chip to GDS and its views, and runs `signoff`
  and the own checks below on the final database. From an empty build
  folder on 8 threads, the build took 124 minutes to its views in run 15,
  so it is not part of CI.

## Own checks

These scripts cover the targets that `signoff` does not measure. Each reads
the flow's outputs in `build/flow/` by default, prints a line for every item
it judges, and ends with `N passed, N failed` and a non-zero exit on any
failure. A missing input fails.

| command | checks |
| --- | --- |
| `python3 checks/scan_shift.py` | every link of the eight scan chains in the final netlist, then a shift of two patterns through all chains in Verilator with `test_mode` and `scan_en` at 1 |
| `python3 checks/xprop_reset.py` | a four-state Icarus simulation of the RTL and the synthesized netlist in which `pix_ready`, `res_valid`, `irq` and valid `res_data` are never X or Z after reset |
| `python3 checks/clock_report.py` | clock insertion and skew per domain and per SRAM at three corners from extracted parasitics, and each gated group's arrivals beside the free flops'; writes the hand-off clock report |
| `openroad -no_init -exit -python checks/hold_share.py` | the hold buffers' share of the cell area, against 8%, with the buffers counted by database difference at each stage that repairs hold |
| `openroad -no_init -exit -python checks/signal_layers.py` | no routed wire or via of a signal or clock net above Metal5; lists the ports' pin layers. It stands in for `signoff`'s `top_layer` item, which also counts the ports on their bond pads |
| `openroad -no_init -exit -python flow/diode_join.py` | each SRAM antenna diode joins the pin it protects on Metal2 or below, traced through the routed wires |
| `$PYTHON_EXE checks/topmetal2_wide_space.py` | the kit's rule TM2.bR on the final GDS: 5.0 um of space beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um, checked without the shielding with which the kit's DRC deck passes two wide lines side by side; `--self-test` checks eight small layouts with known answers (in `make unit`) |
| `openroad -no_init -exit -python checks/floorplan_check.py` | die at its fixed size and no smaller than the netlist needs, utilization, pads by side, SRAM order, orientation, channels and pin edges, keep-outs, corridor, read registers, result-side interface registers, scan flops and routing layers |

The design is one flat level, so flat timing across a hierarchy does not
apply: `signoff` already times the whole chip flat.

Make `build/` a link to a folder of your own before a long run, since the
flow writes several gigabytes there.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the plan, the interface specification, integration notes and the design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the unit benches |
| `model/` | the reference model |
| `tests/` | the case generator, the model's self-check, and the generated cases |
| `constraints/` | sign-off SDC by mode |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `checks/` | the project's own checks of what `signoff` does not measure |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
