# Bushlark-MVE

Bushlark-MVE is an H.263 motion-vector and mode coprocessor for videophone
encoders, built as a chip of its own in IHP SG13G2. For every macroblock of a
4CIF picture at 30 frames/s it returns the mode, one or four half-pixel
vectors and the advanced-intra prediction mode in a ten-byte record. The host
streams the current macroblock and new reference strips over a 16-bit pixel
port, and reads the records from an 8-bit result port. The core runs at
135 MHz and both ports at 27 MHz. The die holds eight SRAMs, about 68,000
standard cells and a ring of 49 pads.

![Placed die after the clock tree: SRAM column on the west, logic east of it, pad ring](runs/layout_cts.png)

The design is not signed off. It has been synthesized at full size, placed on
the designed floorplan, given its clock trees and timing repair, and globally
routed. It has not been detail-routed, so there is no GDS and no whole
sign-off run yet. The table below says what is measured, with the commit and
run of each figure, and what is still open. `signoff/pending` lists every
known miss.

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
| die | square, larger of core- and pad-limited | 2,481 um, core-limited | e6d451b, run 1 | met |
| pads | 49: 35 signal, 14 supply, sides per plan | 49 | e6d451b, floorplan check | met |
| SRAM area | at least 637,000 um2 | 637,731 um2 | e6d451b, run 1 | met |
| global route overflow | none | 3,780 (16,229 with the first layer adjustments) | run 3, flow of bd0e19f | open |
| global route overflow at the channel mouths | none | 0 at three mouths, 15 gcells at the u_win0/u_win1 mouth (zero-capacity cells at the SRAM edges) | run 3, `runs/congestion_groute.png` | open |
| core clock setup after the tree, slow corner | WNS at least 0 | -0.149 ns, TNS -1.22 ns, placement parasitics | run 3 | open |
| hold after the tree, slow and fast corners | WNS at least 0 | +0.059 ns and +0.050 ns | run 3 | met before routing |
| clock insertion from each pad, slow corner | at most 3.5 ns | core 3.336 ns, interface 2.983 ns | run 3, `checks/clock_report.py` | met before routing |
| clock skew per domain, flops and SRAM pins, slow corner | at most 0.6 ns | core 0.596 ns, interface 0.945 ns | run 3, `checks/clock_report.py` | open (interface) |
| hold buffers | under 8% of cell area | 212 buffers, 0.27% | run 3 | met before routing |
| scan chains | eight, ifc domain alone, shift simulation passes | eight chains of 325 to 1,251 flops, 55 passed, 0 failed on the stitched placed netlist | run 3, `checks/scan_shift.py` | met before routing |
| no unknown control output after reset (four-state) | none | 16 passed, 0 failed on RTL and synthesized netlist | a0cbd9a, `checks/xprop_reset.py` | met |
| static IR drop per rail | at most 3% | not run | | open |
| DRC and LVS | clean | not run | | open |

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
- `make signoff` rebuilds everything to GDS and runs `signoff` and the own
  checks below. It takes hours, so it is not part of CI.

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
| `openroad -no_init -exit -python checks/floorplan_check.py` | die, utilization, pads by side, SRAM order, orientation and channels, keep-outs, read registers, scan flops and routing layers |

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
