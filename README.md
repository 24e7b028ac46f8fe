# Bushlark-MVE

Bushlark-MVE is an H.263 motion-vector and mode coprocessor for videophone
encoders, built as a chip of its own in IHP SG13G2. For every macroblock of a
4CIF picture at 30 frames/s it returns the mode, one or four half-pixel
vectors and the advanced-intra prediction mode in a ten-byte record. The host
streams the current macroblock and new reference strips over a 16-bit pixel
port, and reads the records from an 8-bit result port. The core runs at
135 MHz and both ports at 27 MHz. The die holds eight SRAMs, about 80,000
standard cells and a ring of 49 pads.

![Routed die with seal ring and fill (run 13): SRAM column near the west edge, logic east of it, pad ring](runs/layout_final.png)

The design is not signed off. The latest build is run 13: `make signoff` in a
clean checkout of commit 7009654, taken to a GDS with seal ring and fill, the
hand-off views, the whole `signoff run` and the own checks
(`runs/run13_release.rst`). Its build folder was seeded from run 12, a build
from an empty folder, and only the stages whose inputs changed ran again
(diode joins, ECO, final, GDS). Its recorded sign-off run gives
`SIGNOFF OPEN`: setup and hold in both modes at all three corners, clocks,
slew and capacitance, DRC, LVS, equivalence, gate simulation, crossings,
antennas, IR drop and power pass. The one open sign-off item is `top_layer`,
which counts the ports on their bond pads (a `tool:` row; the own check of
the routed wires passes). Of the own checks, only the SRAM diode joins fail:
14 of the 1,034 SRAM antenna diodes join their pin only above Metal2 (39 in
run 10), after four ways of mending it. The table says what is measured,
with the commit and run of each figure. `signoff/pending` lists every known
miss. This build is release 1.2 (below).

## Targets and results

Run 13 is the flow of commit 7009654 on 8 threads. Its sign-off figures come
from the whole `signoff run` recorded in `runs/signoff.csv`, and its
own-check figures from the own checks of the same `make signoff`.

| target | specification | measured | commit, run | status |
| --- | --- | --- | --- | --- |
| throughput, core cycles a macroblock | at most 2,700 | 2,562 (inside a row, at full port rate) | 7009654, run 13 sign-off, bench `workload` | met on RTL |
| record latency after its last reference word | at most 10,800 cycles | 3,046 | 7009654, run 13 sign-off, bench `workload` | met on RTL |
| testbench on the RTL | all pass | all pass | run 13 sign-off, `bench` | met |
| mutants caught, coverage | limits in `signoff/bushlark.limits.toml` | pass (mutants 90%, control mutants 95%) | run 13 sign-off, `mutants`, `coverage` | met |
| gate simulation, equivalence, RTL match of the final netlist | pass | pass | run 13 sign-off | met |
| die, fixed at RTL freeze | 2,487 um square (`die_area_um2` at most 6,185,170) | 2,487 um; the netlist would need 2,487 um | run 13 sign-off, `goals`; floorplan check | met |
| starting utilization | 52% | 52.13% | run 13, floorplan check | met |
| pads | 49: 35 signal, 14 supply, sides per plan | 49 | run 13, floorplan check | met |
| SRAM area, logic cells | at least 637,000 um2, at most 66,000 | 637,731 um2, 58,736 | run 13 sign-off, `goals` | met |
| global route overflow | none | 0 | run 13 | met |
| detailed route and antennas | no violation | 0 router violations; `antenna` passes | run 13 sign-off | met |
| SRAM antenna diodes joined on Metal2 or below | every diode | 1,020 of 1,034; 14 only through a higher metal; all on their pin's net | run 13, `flow/diode_join.py` on the final database | open |
| signal layers | Metal1 to Metal5 | no signal or clock wire above Metal5 (own check); `signoff` counts the 35 ports on their TopMetal2 bond pads | run 13, `checks/signal_layers.py`; sign-off `routing` | open (tool row) |
| power grid | ring on TopMetal1 and TopMetal2, grid on Metal5 and both top metals | ring and straps on both top metals; Metal5 straps over the core and the SRAMs | 7009654, `flow/pdn.tcl`; run 13 sign-off `grid` | met |
| setup, every mode and corner | WNS at least 0 | +0.108 ns | run 13 sign-off, `slack` | met |
| hold, every mode and corner | WNS at least 0 | +0.0188 ns (fast corner) | run 13 sign-off, `slack` | met |
| clock insertion from each pad | at most 3.5 ns | core 2.660 ns, interface 1.457 ns, at slow | run 13, `checks/clock_report.py` | met |
| clock skew per domain, flops and SRAM pins | at most 0.6 ns | core 0.564 ns slow, 0.378 ns typical, 0.270 ns fast; interface 0.327 ns slow | run 13, `checks/clock_report.py` | met |
| clock-pin slew at typical | at most 150 ps | 92.0 ps | run 13 sign-off, `clocks` | met |
| slew and capacitance | Liberty's limits, 300 fF | no pin over | run 13 sign-off, `electrical` | met |
| hold buffers | under 8% of cell area | 298 buffers, 0.38% | run 13, `checks/hold_share.py` | met |
| scan chains | eight, shift simulation passes | 55 passed, 0 failed on the final netlist | run 13, `checks/scan_shift.py` | met |
| no unknown control output after reset (four-state) | none | 16 passed, 0 failed | run 13, `checks/xprop_reset.py` | met |
| static IR drop per rail | at most 3% | 0.95% (11.4 mV) | run 13 sign-off, `ir` | met |
| power at the workload | reported | 126.9 mW at typical | run 13 sign-off, `power` | reported |
| LVS | clean | pass | run 13 sign-off, `lvs` | met |
| DRC, metal density included | clean, no waiver | pass | run 13 sign-off, `drc` | met |

## Open items

- SRAM antenna diodes: 14 join their pin only above Metal2 (10 SRAM inputs
  and 4 read-register gates). A diode that joins its gate only above Metal2
  does not protect it while Metal1 and Metal2 are etched; the kit's antenna
  rules, which `signoff` runs, pass. Four ways were tried: two drawings of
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
  pads.
- Surviving mutants. Run 13's sign-off runs list the same four as run 10:
  6, 15, 17 and 97. Numbers 6, 17 and 97 cannot change an output, by the
  RTL: the parser's slot lookup term is implied by the other term, the
  `u_cur1` read register reloads the value it holds while the SRAM is idle,
  and the intra unit's toggled address bit reaches only an idle RAM. Checks
  of those conditions, added to scratch copies of the RTL, never fired in
  the twelve bench runs. Number 15 changes only when `pix_ready` rises,
  which the interface specification leaves free, so no test can hold it
  without a new rule there.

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

- Test command (CI): `make ci`. It runs the testbench and mutants through
  `signoff`, the model's self-check, a regeneration of the test cases, and the
  flow from synthesis to detailed placement with the floorplan check and an
  early sign-off run on the placed database.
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
- `make signoff` rebuilds everything to GDS and the views, and runs `signoff`
  and the own checks below. It took 109 minutes on 8 threads from an empty build folder in run 12, so it is not part of CI.

## Own checks

These scripts cover the targets that `signoff` does not measure. Each reads
the flow's outputs in `build/flow/` by default, prints a line for every item
it judges, and ends with `N passed, N failed` and a non-zero exit on any
failure. A missing input fails.

| command | checks |
| --- | --- |
| `python3 checks/scan_shift.py` | every link of the eight scan chains in the final netlist, then a shift of two patterns through all chains in Verilator with `test_mode` and `scan_en` at 1 |
| `python3 checks/xprop_reset.py` | a four-state Icarus simulation of the RTL and the synthesized netlist in which `pix_ready`, `res_valid`, `irq` and valid `res_data` are never X or Z after reset |
| `python3 checks/clock_report.py` | clock insertion and skew per domain and per SRAM at three corners from extracted parasitics; writes the hand-off clock report |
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
| `tb/` | the top-level testbench and a unit check of the decision path |
| `model/` | the reference model |
| `tests/` | the case generator, the model's self-check, and the generated cases |
| `constraints/` | sign-off SDC by mode |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `checks/` | the project's own checks of what `signoff` does not measure |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
