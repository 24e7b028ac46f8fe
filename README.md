# Bushlark-MVE

Bushlark-MVE is an H.263 motion-vector and mode coprocessor for videophone
encoders, built as a chip of its own in IHP SG13G2. For every macroblock of a
4CIF picture at 30 frames/s it returns the mode, one or four half-pixel
vectors and the advanced-intra prediction mode in a ten-byte record. The host
streams the current macroblock and new reference strips over a 16-bit pixel
port, and reads the records from an 8-bit result port. The core runs at
135 MHz and both ports at 27 MHz. The die holds eight SRAMs, about 80,000
standard cells and a ring of 49 pads.

![Routed die with seal ring and fill (run 5): SRAM column near the west edge, logic east of it, pad ring](runs/layout_final.png)

The design is not signed off. Run 5 took it to a GDS with seal ring and
fill, after an ECO stage on extracted parasitics, and the whole `signoff run`
was made on it in both modes at the three corners. LVS, equivalence, the RTL
match, gate simulation, crossings, IR drop, power, the supply grid and the
antenna check pass. Open: setup (-1.62 ns at the slow corner) and up to
0.043 ns of hold at the slow and fast corners; core clock skew (1.5 ns) and
clock-pin slew, set by the window read registers' gated clocks, which cross
an SRAM; slew and capacitance on some long nets; metal density in the
densest core windows; and the `top_layer` item, which counts the ports on
their bond pads (a `tool:` row; the own check of the routed wires passes). The table below says what is measured, with the commit and run
of each figure, and what is still open. `signoff/pending` lists every known
miss.

## Targets and results

Run 5 is the flow of the commit that adds `runs/run05_eco.rst`; its sign-off
figures come from the whole `signoff run` recorded in `runs/signoff.csv`.

| target | specification | measured | commit, run | status |
| --- | --- | --- | --- | --- |
| throughput, core cycles a macroblock | at most 2,700 | 2,562 (inside a row, at full port rate) | 4d0f977, bench `workload`; again in run 5's sign-off | met on RTL |
| record latency after its last reference word | at most 10,800 cycles | 3,046 | 4d0f977, bench `workload`; again in run 5's sign-off | met on RTL |
| testbench, 12 runs on the RTL | all pass | all pass | run 5 sign-off, `bench` | met |
| mutants caught | 26 of 30, 14 of 20 | 90% and 90% | run 5 sign-off, `mutants` | met |
| coverage, lines and branches | at least 90% | 99.88% lines, 99.12% branches | run 5 sign-off, `coverage` | met |
| gate simulation, equivalence, RTL match of the final netlist | pass | pass | run 5 sign-off | met |
| starting utilization | 52% | 52.06% | e6d451b, run 1 | met |
| die, fixed at RTL freeze (4d0f977) | square, larger of core- and pad-limited | 2,487 um, core-limited (pad-limited 1,760 um) | run 4, `doc/plan.rst` Pads and die | met |
| pads | 49: 35 signal, 14 supply, sides per plan | 49 | e6d451b, floorplan check | met |
| SRAM area | at least 637,000 um2 | 637,731 um2 | run 5 sign-off, `macro_area_um2` | met |
| logic cells | at most 66,000 | 58,736 | run 5 sign-off, `logic_cells` | met |
| global route overflow | none | 0 | run 5 | met |
| detailed route and antennas | no violation | 0 router violations; `antenna` passes; 1,034 diodes at the SRAM pins, which the kit's LEF gives no antenna values | run 5 sign-off | met |
| antennas at the SRAMs, kit deck counting a diode only where it already joins the gate | ratio at most 200 | two gates at 202.1, none other | run 5, KLayout on the final GDS | open (weakness) |
| signal layers | Metal1 to Metal5 | no signal or clock wire above Metal5 (own check); `signoff` counts the 35 ports on their TopMetal2 bond pads | run 5, `checks/signal_layers.py`; sign-off `routing` | open (tool row) |
| core clock setup, final, slow corner | WNS at least 0 | -1.620 ns, 170 endpoints, -63.9 ns in all | run 5 sign-off | open |
| hold, every mode and corner | WNS at least 0 | -0.043 ns slow and fast in both modes, at most 3 endpoints (worst: a read register's scan input at slow, an SRAM address at fast) | run 5 sign-off | open |
| clock insertion from each pad, slow corner | at most 3.5 ns | core 3.907 ns, interface 1.348 ns, extracted | run 5, `checks/clock_report.py` | open (core) |
| clock skew per domain, flops and SRAM pins | at most 0.6 ns | core 1.500 ns slow, 1.006 typical, 0.717 fast; interface 0.232 ns | run 5, `checks/clock_report.py` | open (core) |
| clock-pin slew at typical | at most 150 ps | 314 ps on 66 of 9,153 pins | run 5 sign-off, `clocks` | open |
| hold buffers | under 8% of cell area | 348 buffers, 0.44%; the cross-check with the repair logs fails | run 5, `checks/hold_share.py` | share met, check open |
| scan chains | eight, ifc domain alone, shift simulation passes | eight chains of 325 to 1,265 flops, 55 passed, 0 failed on the final netlist | run 5, `checks/scan_shift.py` | met |
| no unknown control output after reset (four-state) | none | 16 passed, 0 failed | run 5, `checks/xprop_reset.py` | met |
| static IR drop per rail | at most 3% | 1.10% (13.2 mV) | run 5 sign-off, `ir` | met |
| power at the workload | reported | 136.6 mW at typical | run 5 sign-off, `power` | reported |
| LVS | clean | pass | run 5 sign-off, `lvs` | met |
| DRC | clean | metal density windows under 25% in the densest core window (Metal2 to Metal4); no other rule | run 5 sign-off, `drc` | open |
| density after fill | Activ 35% to 55%, GatPoly at least 15% | Activ 41.66%, GatPoly 16.90% | run 5, fill script's own measure; sign-off `drc` | met |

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
- `make views` writes the hand-off views (abstract LEF, SPEF, Liberty per
  corner, SDC) from the final database (run 5: two minutes).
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
| `openroad -no_init -exit -python checks/hold_share.py` | the hold buffers' share of the cell area, against 8% |
| `openroad -no_init -exit -python checks/signal_layers.py` | no routed wire or via of a signal or clock net above Metal5; lists the ports' pin layers. It stands in for `signoff`'s `top_layer` item, which also counts the ports on their bond pads |
| `openroad -no_init -exit -python checks/floorplan_check.py` | die, utilization, pads by side, SRAM order, orientation, channels and pin edges, keep-outs, corridor, read registers, result-side interface registers, scan flops and routing layers |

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
