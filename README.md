# Bushlark-MVE

Bushlark-MVE is an H.263 motion-vector and mode coprocessor for videophone
encoders, built as a chip of its own in IHP SG13G2. For every macroblock of a
4CIF picture at 30 frames/s it returns the mode, one or four half-pixel
vectors and the advanced-intra prediction mode in a ten-byte record. The host
streams the current macroblock and new reference strips over a 16-bit pixel
port, and reads the records from an 8-bit result port. The core runs at
135 MHz and both ports at 27 MHz. The die holds eight SRAMs, about 80,000
standard cells and a ring of 49 pads.

![Routed die of release 1.3 with seal ring and fill (run 15): SRAM column near the west edge, logic east of it, pad ring](runs/layout_eco1.png)

The design is not signed off. Release 1.3 is the latest release (run 15,
`runs/run15_release.rst`): release 1.2's database, rebuilt from an empty
build folder, with ECO 1 on it, after which the picture interrupt waits
until the last record of the picture has left the result port. Its sign-off
configuration `bushlark_eco1` gives `SIGNOFF OPEN` with 30 passed in
`make signoff` (29 in its `--record` run, which does not judge `record`):
setup and hold in both modes at all three corners, clocks,
slew and capacitance, DRC, LVS, equivalence with the resynthesized RTL, the
frozen check against release 1.2's database, the ECO's own goals (83 nets
rerouted against at most 100), gate simulation, crossings, antennas, IR drop
and power pass. One item is open, the same as the base's: `top_layer`, which
counts the ports on their bond pads (a `tool:` row; the own check of the
routed wires passes). Of the own checks, only the SRAM diode joins fail, as
in the base: 14 of the 1,034 SRAM antenna diodes join their pin only above
Metal2. The table gives the measured figures of release 1.3
beside those of release 1.2, with the run of each.

Since release 1.3, ECO 1's change is part of the RTL and the testbench, and
`make signoff` builds a single configuration, `bushlark`, from that RTL. The
next release, 2.0, is to draw at most 108 mW at the workload (the
specification's `power_mw` goal, 15% below release 1.3's 127.0 mW) through
clock gating. The RTL carries 52 clock gates (the plan's section "Clock
gating"), and the unit benches check the picture interrupt, the resets and
each gate's duty. Run 17 (`runs/run17_clock_tree.rst`) built the gated
clock tree. Run 18 (`runs/run18_clock_fanout.rst`) builds that RTL to
GDS and runs sign-off on it, with commit 4dbb5de's flow: `signoff run`
against the renewed record gives `SIGNOFF OPEN` with 28 passed, `record`
among them. The clock-leaf
fanout, the clock-pin slew (worst 91.1 ps at the typical corner) and
parasitics pass; power at the workload is 94.31 mW, within the goal. Open
are the `top_layer` tool row and setup at the slow corner, -0.062 ns at 7
endpoints; of the own checks, the core skew at the slow corner (0.665 ns
against 0.6 ns) and the SRAM diode joins (13 high) fail. `runs/signoff.csv`
holds run 18b's figures.

Release 2.0 is not cut: the figures in the table below are those of
releases 1.3 and 1.2, and `signoff/pending` lists run 18's misses.

## Targets and results

Run 15 is the flow of commit 77b4987 on 8 threads; its stages have the same
inputs as those of commit 656ddb6, where the ECO last changed. Its
sign-off figures come from the `--record` runs in `runs/signoff.csv`
(`bushlark_eco1` for release 1.3; `bushlark`, which gave run 13's figures
again, for release 1.2), and its own-check figures from the own checks of
the same `make signoff`. Run 13 is release 1.2's build, commit 7009654.

| target | specification | release 1.3, run 15 | release 1.2, run 13 | status (1.3) |
| --- | --- | --- | --- | --- |
| throughput, core cycles a macroblock | at most 2,700 | 2,562 | 2,562 | met on RTL |
| record latency after its last reference word | at most 10,800 cycles | 3,046 | 3,046 | met on RTL |
| picture interrupt | after byte 9 of the picture's last record moves, at the third or fourth `ifc_clk` edge | third edge in every bench run; every case of the interface section passes | at the build of the last record (releases 1.0 to 1.2) | met on RTL and gates |
| testbench on the RTL and the final netlist | all pass | all pass (`bench`, `gatesim`) | all pass | met |
| mutants caught, coverage | limits in `signoff/bushlark.limits.toml` | pass (mutants 90%, control mutants 95%) | pass (mutants 90%, control mutants 95%) | met |
| equivalence, RTL match of the final netlist | pass | pass, with the resynthesized patched RTL | pass | met |
| frozen check against release 1.2's database | ports, pins, pin order, outline, placement, clock tree kept | pass (the removed gate, the nine new flops and the new leaf buffer listed as the change) | not applicable | met |
| size of the ECO, its own goals | cells added at most 45, removed at most 1, moved 0, nets rerouted at most 100 | 38 added (and 2 antenna diodes), 1 removed, 0 moved; 83 nets rerouted (run 14: 120) | not applicable | met |
| die, fixed at RTL freeze | 2,487 um square (`die_area_um2` at most 6,185,170) | 2,487 um | 2,487 um | met |
| SRAM area, logic cells | at least 637,000 um2, at most 66,000 | 637,731 um2, 57,304 | 637,731 um2, 58,736 | met |
| detailed route and antennas | no violation | 0 router violations; `antenna` passes | the same | met |
| SRAM antenna diodes joined on Metal2 or below | every diode | 1,020 of 1,034 | 1,020 of 1,034 | open |
| signal layers | Metal1 to Metal5 | no signal or clock wire above Metal5 (own check); `signoff` counts the 35 ports on their TopMetal2 bond pads | the same | open (tool row) |
| setup, every mode and corner | WNS at least 0 | +0.106 ns | +0.108 ns | met |
| hold, every mode and corner | WNS at least 0 | +0.0188 ns (fast corner) | +0.0188 ns (fast corner) | met |
| clock insertion from each pad | at most 3.5 ns | core 2.663 ns, interface 1.535 ns, at slow | core 2.660 ns, interface 1.457 ns, at slow | met |
| clock skew per domain, flops and SRAM pins | at most 0.6 ns | core 0.567 ns slow, 0.379 ns typical, 0.270 ns fast; interface 0.408 ns slow (0.405 ns in run 14, where the new leaf buffer's two flops were the latest) | core 0.564 ns slow, 0.378 ns typical, 0.270 ns fast; interface 0.327 ns slow | met |
| clock-pin slew at typical | at most 150 ps | 104.9 ps | 92.0 ps | met |
| slew and capacitance | Liberty's limits, 300 fF | no pin over | no pin over | met |
| hold buffers | under 8% of cell area | 298 buffers, 0.38%; the ECO's two delay cells (33 um2) are not counted by the check, and take it to 0.383% | 298 buffers, 0.38% | met |
| scan chains | eight, shift simulation passes | 55 passed, 0 failed; chains 0, 3, 6 and 7 longer by 2, 1, 4 and 2 flops | 55 passed, 0 failed | met |
| no unknown control output after reset (four-state) | none | 16 passed, 0 failed | 16 passed, 0 failed | met |
| static IR drop per rail | at most 3% | 0.95% (11.4 mV) | 0.95% (11.4 mV) | met |
| power at the workload | reported | 127.0 mW at typical | 126.9 mW at typical | reported |
| LVS | clean | pass | pass | met |
| DRC, metal density included | clean, no waiver | pass | pass | met |

The floorplan check (die, utilization, pads, SRAM order, channels, pin
edges, keep-outs, result-side registers, scan flops, routing layers) runs
on each configuration's final database in `make signoff`: 40 passed, 0
failed on each in run 15.

## Open items

- Setup at the slow corner in run 18: -0.062 ns at 7 of 20,132
  endpoints in sign-off (run 18b), on paths into the row units'
  `difference` registers whose nets route round the congestion east of the
  window SRAMs. The ECO's check rounds took the flow's figure from -0.274 to
  -0.102 ns, and the final stage read -0.137 ns.
- Core skew at the slow corner in run 18b's own clock report: 0.665 ns
  against 0.6 ns, set by the read registers of `u_win0` to `u_win2`
  (signoff's `clocks` check passes).
- The ECO stage reads the timer's slack in seconds and compares it with the
  hold margin in ns, so each of its check rounds repairs hold, all three
  rounds run, and its log prints those slacks as 0.0000 (run 18b).
- SRAM antenna diodes: 14 join their pin only above Metal2 in release 1.3
  (10 SRAM inputs and 4 read-register gates), 13 in run 18b (9 and 4). A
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
  final stage no Metal2 path to the remaining 14 keeps the spacing to the
  other nets' wires.
- `top_layer` is a `tool:` row: the item counts the ports on their bond
  pads. Tried again with `signoff` 1.6d in runs 15 and 18, with the same
  count.
- ECO 1 still moves the wires of 15 nets whose pins it does not change (83
  rerouted in all, against its goal of at most 100; 120 in run 14). Seven
  lie within 10 um of a new cell and three within 50 um, where the router's
  repair passes rip up every net at a violation; five changed a few
  segments 370 to 1,075 um from any new cell. Neither a `FIXED` wire type
  nor `dont_touch` keeps the detailed router off a net (run 15's trials).
- Weak points of the ECO's testbench, all cases passing: `irq` always rose
  at the third `ifc_clk` edge, so the fourth, which the bound allows, is
  never seen; no packet is placed exactly at the edges of the in-time and
  late windows or inside the free-order window; the bench takes a clear or
  configuration packet with every earlier packet read as read two cycles
  after its last word, which the specification states only for a header;
  both resets together and a reset during a configuration packet are not
  run. The mutant draw of the ECO's `mutants` check holds no mutant in the
  new logic. Hand-made mutants of the new logic, outside sign-off, were
  caught where they change the ports (three of five; the other two change
  nothing visible there).
- Surviving mutants. Run 13's sign-off runs, and both configurations' runs
  in runs 14 and 15, list the same four as run 10:
  6, 15, 17 and 97. Numbers 6, 17 and 97 cannot change an output, by the
  RTL: the parser's slot lookup term is implied by the other term, the
  `u_cur1` read register reloads the value it holds while the SRAM is idle,
  and the intra unit's toggled address bit reaches only an idle RAM. Checks
  of those conditions, added to scratch copies of the RTL, never fired in
  the twelve bench runs. Number 15 changes only when `pix_ready` rises,
  which the interface specification leaves free, so no test can hold it
  without a new rule there.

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
  on the placed database. A clean checkout took 14 minutes on 7 threads.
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
