# Bushlark-MVE

Bushlark-MVE is an H.263 motion-vector and mode coprocessor for videophone
encoders, built as a chip of its own in IHP SG13G2. For every macroblock of a
4CIF picture at 30 frames/s it returns the mode, one or four half-pixel
vectors and the advanced-intra prediction mode in a ten-byte record. The host
streams the current macroblock and new reference strips over a 16-bit pixel
port, and reads the records from an 8-bit result port. The core runs at
135 MHz and both ports at 27 MHz. The die holds eight SRAMs, about 68,000
standard cells and a ring of 49 pads.

The design is not signed off. The table below says what is measured, with the
commit and run of each figure, and what is still open.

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
| global route overflow at the channel mouths | none | none; 1,734 elsewhere | e6d451b, run 1 | open |
| clock insertion from each pad | at most 3.5 ns | no tree yet | | open |
| clock skew per domain, flops and SRAM pins | at most 0.6 ns | no tree yet | | open |
| hold buffers | under 8% of cell area | no tree yet | | open |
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
- `make place` builds the placed database in `build/flow/`.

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
