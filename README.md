# Bushlark-MVE

Bushlark-MVE is an H.263 motion-vector and mode coprocessor for videophone
encoders, built as a chip of its own in IHP SG13G2. For every macroblock of a
4CIF picture at 30 frames/s it returns the mode, one or four half-pixel
vectors and the advanced-intra prediction mode in a ten-byte record. The host
streams the current macroblock and new reference strips over a 16-bit pixel
port, and reads the records from an 8-bit result port. The core runs at
135 MHz and both ports at 27 MHz. The die holds eight SRAMs, about 79,000
standard cells and a ring of 49 pads.

![Routed die with seal ring and fill (run 4): SRAM column near the west edge, logic east of it, pad ring](runs/layout_final.png)

The design is not signed off. Run 4 took it to a GDS with seal ring and
fill: global route without overflow, detailed route and antenna repair with
no violations left. Its extracted timing misses setup by 2.1 ns and hold by
0.34 ns, and no whole `signoff` run has been made on it yet. The table below
says what is measured, with the commit and run of each figure, and what is
still open. `signoff/pending` lists every known miss.

## Targets and results

| target | specification | measured | commit, run | status |
| --- | --- | --- | --- | --- |
| throughput, core cycles a macroblock | at most 2,700 | 2,562 (inside a row, at full port rate) | 4d0f977, bench `workload` | met on RTL |
| record latency after its last reference word | at most 10,800 cycles | 3,046 | 4d0f977, bench `workload` | met on RTL |
| testbench, 12 runs on the RTL | all pass | all pass | 4d0f977, `make function-ci` | met |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 4d0f977, `make function-ci` | met |
| coverage, lines and branches | at least 90% | 99.87% lines, 99.10% branches | 7e28630, `signoff --only coverage` | met |
| core clock setup after placement, slow corner with OCV | within 5% of the period (WNS at least -0.37 ns) | 0.000 ns after repair | 4d0f977, run 2 | met |
| starting utilization | 52% | 52.06% | e6d451b, run 1 | met |
| die, fixed at RTL freeze (4d0f977) | square, larger of core- and pad-limited | 2,487 um, core-limited (pad-limited 1,760 um) | run 4, `doc/plan.rst` Pads and die | met |
| pads | 49: 35 signal, 14 supply, sides per plan | 49 | e6d451b, floorplan check | met |
| SRAM area | at least 637,000 um2 | 637,731 um2 | e6d451b, run 1 | met |
| global route overflow | none | 0 (3,780 in run 3) | run 4 | met |
| detailed route and antennas | no violation | 0 router violations, 0 antenna nets after 469 diodes | run 4 | met in the flow, not signed off |
| core clock setup, final, slow corner | WNS at least 0 | -2.100 ns, TNS -101.1 ns, extracted | run 4 | open |
| hold, final, slow and fast corners | WNS at least 0 | -0.340 ns and -0.151 ns, extracted | run 4 | open |
| clock insertion from each pad, slow corner | at most 3.5 ns | core 3.141 ns, interface 1.815 ns, after the tree, placement parasitics | run 4 | met before routing |
| clock skew per domain, flops and SRAM pins, slow corner | at most 0.6 ns | core 0.600 ns, interface 0.596 ns, after the tree, placement parasitics | run 4 | met before routing, not on the final database |
| hold buffers | under 8% of cell area | 326 buffers, 0.42% | run 4, final stage report | met |
| scan chains | eight, ifc domain alone, shift simulation passes | eight chains of 325 to 1,251 flops, 55 passed, 0 failed on the stitched placed netlist | run 3, `checks/scan_shift.py` | met before routing |
| no unknown control output after reset (four-state) | none | 16 passed, 0 failed on RTL and synthesized netlist | a0cbd9a, `checks/xprop_reset.py` | met |
| static IR drop per rail | at most 3% | not run | | open |
| density after fill | Activ 35% to 55%, GatPoly at least 15% | Activ 41.63%, GatPoly 16.94% (fill script's own measure) | run 4 | not signed off |
| DRC, LVS, whole sign-off run | clean | not run on run 4 | | open |

Open after run 4: setup and hold on extracted parasitics (an ECO stage on
the routed database is next), the own clock report, scan shift and hold
share on the final outputs, and a whole `signoff run` in both modes with
`runs/signoff.csv`. The SRAM pins carry no antenna diodes of their own, and
the kit's stricter antenna check was not run.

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
  corner, SDC) from the final database.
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
