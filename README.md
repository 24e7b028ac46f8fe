# Bushlark-MVE

Bushlark-MVE is an H.263 motion-vector and mode coprocessor for videophone
encoders, built as a chip of its own in IHP SG13G2. For every macroblock of a
4CIF picture at 30 frames/s it returns the mode, one or four half-pixel
vectors and the advanced-intra prediction mode in a ten-byte record. The host
streams the current macroblock and new reference strips over a 16-bit pixel
port, and reads the records from an 8-bit result port. The core runs at
135 MHz and both ports at 27 MHz. The die holds eight SRAMs, about 80,000
standard cells and a ring of 49 pads.

![Routed die with seal ring and fill (run 7): SRAM column near the west edge, logic east of it, pad ring](runs/layout_final.png)

The design is not signed off. Run 7, the flow of commit 0de4b64, took it to
a GDS with seal ring and fill, and the whole `signoff run` on it gave
`SIGNOFF OPEN`: 27 checks pass, among them setup and hold in both modes at
all three corners, clocks, DRC, LVS, equivalence, gate simulation, crossings,
IR drop and power. Two are open: `electrical`, with 2 pins over the slew
limit and 5 over 300 fF at the slow corner, and the `top_layer` item, which
counts the ports on their bond pads (a `tool:` row; the own check of the
routed wires passes). Of the own checks, the clock report misses the core
skew limit at the slow corner by a fraction of a picosecond (0.600 ns), and
40 of the 1,034 SRAM antenna diodes join their pin only above Metal2, and
one no longer shares a net with its SRAM pin. The
table says what is measured, with the commit and run of each figure.
`signoff/pending` lists every known miss.

## Targets and results

Run 7 is the flow of commit 0de4b64 (`runs/run07_channels.rst`). Its
sign-off figures come from the whole `signoff run` recorded in
`runs/signoff.csv`, and its own-check figures from `make own-checks` on the
same build.

| target | specification | measured | commit, run | status |
| --- | --- | --- | --- | --- |
| throughput, core cycles a macroblock | at most 2,700 | 2,562 (inside a row, at full port rate) | 0de4b64, run 7 sign-off, bench `workload` | met on RTL |
| record latency after its last reference word | at most 10,800 cycles | 3,046 | 0de4b64, run 7 sign-off, bench `workload` | met on RTL |
| testbench on the RTL | all pass | all pass | run 7 sign-off, `bench` | met |
| mutants caught, coverage | limits in `signoff/bushlark.limits.toml` | pass | run 7 sign-off, `mutants`, `coverage` | met |
| gate simulation, equivalence, RTL match of the final netlist | pass | pass | run 7 sign-off | met |
| die, fixed at RTL freeze | 2,487 um square (`die_area_um2` at most 6,185,170) | 2,487 um; the netlist would need 2,487 um | run 7 sign-off, `goals`; floorplan check | met |
| starting utilization | 52% | 52.13% | run 7, floorplan check | met |
| pads | 49: 35 signal, 14 supply, sides per plan | 49 | run 7, floorplan check | met |
| SRAM area, logic cells | at least 637,000 um2, at most 66,000 | 637,731 um2, 58,736 | run 7 sign-off, `goals` | met |
| global route overflow | none | 0 | run 7 | met |
| detailed route and antennas | no violation | 0 router violations; `antenna` passes | run 7 sign-off | met |
| SRAM antenna diodes joined on Metal2 or below | every diode | 993 of 1,034; 40 only through a higher metal, 1 off its pin's net | run 7, `flow/diode_join.py` on the final database | open |
| signal layers | Metal1 to Metal5 | no signal or clock wire above Metal5 (own check); `signoff` counts the 35 ports on their TopMetal2 bond pads | run 7, `checks/signal_layers.py`; sign-off `routing` | open (tool row) |
| setup, every mode and corner | WNS at least 0 | +0.065 ns | run 7 sign-off, `slack` | met |
| hold, every mode and corner | WNS at least 0 | +0.029 ns | run 7 sign-off, `slack` | met |
| clock insertion from each pad | at most 3.5 ns | core 2.696 ns, interface 1.465 ns, at slow | run 7, `checks/clock_report.py` | met |
| clock skew per domain, flops and SRAM pins | at most 0.6 ns | core 0.600 ns slow (fails by under 1 ps), 0.414 ns typical, 0.295 ns fast; interface 0.329 ns slow | run 7, `checks/clock_report.py` | open (slow) |
| clock-pin slew at typical | at most 150 ps | pass | run 7 sign-off, `clocks` | met |
| slew and capacitance | Liberty's limits, 300 fF | 2 pins over the slew limit (2.555 ns against 2.507 ns) and 5 over 300 fF (worst 336.7 fF) at slow | run 7 sign-off, `electrical` | open |
| hold buffers | under 8% of cell area | 267 buffers, 0.34% | run 7, `checks/hold_share.py` | met |
| scan chains | eight, shift simulation passes | 55 passed, 0 failed on the final netlist | run 7, `checks/scan_shift.py` | met |
| no unknown control output after reset (four-state) | none | 16 passed, 0 failed | run 7, `checks/xprop_reset.py` | met |
| static IR drop per rail | at most 3% | 0.95% (11.5 mV) on VDD and VSS | run 7 sign-off, `ir` | met |
| power at the workload | reported | 126.8 mW at typical | run 7 sign-off, `power` | reported |
| LVS | clean | pass | run 7 sign-off, `lvs` | met |
| DRC, metal density included | clean, no waiver | pass | run 7 sign-off, `drc` | met |

## Open items

- Core clock skew at the slow corner, 0.600 ns against 0.6 ns. The `u_vec`
  SRAM's clock pin arrives at 2.096 ns, 0.45 ns ahead of the other SRAMs,
  because its clock buffer's tap was chosen on placement estimates. Without
  it the core's spread is about 0.45 ns.
- Electrical, 2 slew and 5 capacitance pins at the slow corner. The ECO
  repairs with the antenna diodes off their nets (repair counts them against
  the fanout limit, sign-off does not), so it misses their capacitance.
- SRAM antenna diodes: 40 join their pin only above Metal2 and one has left
  its pin's net after repair. Drawing the joint before routing failed in
  both ways tried (`runs/run07_channels.rst`).
- `top_layer` is a `tool:` row: the item counts the ports on their bond pads.
- The power grid has Metal5 straps only over the SRAMs, while the
  requirements ask for a grid on Metal5 and both top metals. This was found
  by reading the plan against the layout and has not been changed; IR drop
  is 0.95%.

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
  and the own checks below. It takes hours, so it is not part of CI.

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
