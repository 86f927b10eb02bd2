# Gadulka-FTE

Gadulka-FTE is the feature-tracking engine of a camera SoC, one flat block (`fte`, top module `fte_top`) in IHP
SG13G2 with a 115 MHz core clock and 14 SRAM macros. It tracks up to 256 features a frame for eight cameras at
60 frames/s: a pyramidal Lucas-Kanade unit refines each track over four pixel lanes, and a rescue unit re-finds lost
tracks by Hamming distance between 256-bit descriptors. It also carries the ISP's 145-bit DRAM write bus from west
to east through two pipeline stages. Scan shift is staggered over four clock groups.

![Placed design, run trial-2](runs/placed.png)

The picture shows run trial-2 after detailed placement: macros in grey, scan flip-flops coloured by clock group
(0 red, 1 green, 2 blue, 3 orange), other cells in light blue, the ten TopMetal1 supply taps in black on the north and
south edges.

The design is not signed off. It is at its trial netlist: the RTL, the bench, the model and the flow through
placement exist, and timing, cell count and scan balance still miss their targets.

## Targets and results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Cycles a tracked feature at four lanes | at most 300 | 261.5 (bench); 288 in the LK unit's own test | 5f450f8, bench-1 |
| Cycles a 256-track frame | at most 239,583 | 69,690 | 5f450f8, bench-1 |
| Bench runs | all pass | 12 of 12 | 959c13f, trial-3 |
| Mutants | 26 of 30, 14 of 20 in control | pass, 9 survivors | 959c13f, trial-3 |
| Cells | about 31,000 | 37,848 logic, 6,651 flip-flops, 6,969 ties | 959c13f, trial-3 |
| Utilization | 52% | 49.7% placed, 53.0% with the tree and repair allowance | 959c13f, trial-3 |
| Setup slack after placement, slow corner | -0.43 ns or better | -4.165 ns | 959c13f, trial-3 |
| Scan chains | 16, balanced within 5% | 16, 162 to 857 flops | 959c13f, trial-3 |
| Flip-flops a group | a quarter within 0.5% | 1,196, 3,428, 651, 1,374 | 959c13f, trial-3 |
| Timing in every mode at both corners | met | after the clock tree, placement parasitics: setup +0.033 ns, hold +0.050 ns; not routed | route-1 |
| Static IR drop, each rail | 1.6% at measured power | not run | |
| Hold buffers | under 10% of cell area | 1.76% after the clock tree, 0.40% at macro inputs | route-1 |
| Shift toggle activity | at most 25% an edge | not run | |
| Global route overflow | none | 136 after 79 iterations (13,130 after the first pass); detailed routing not run | route-1 |
| DRC, LVS | clean | not run | |

The open items are listed in `signoff/pending`. `runs/runs.rst` has the table of runs.

## Tools

The project needs these installed tools: the sign-off command `signoff`, which is the project's sign-off (only
SIGNOFF PASS is signed off), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the
IHP SG13G2 kit under `$PDK_ROOT`, Python 3 (standard library only) and GNU make.

## Use

The test command is `bash .ci/run`. It runs the sign-off command on the lock, the design description, the bench and
the mutants, the flow through placement with its constraint, macro and supply checks, the sign-off command's early
run on the placed database, and the floorplan and scan check, and it closes with a count of passed and failed steps.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan flop replacement, power grid, placement with scan stitched, in `build/flow` |
| `make ci-place` | the flow through global placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, groups, routing layers and the bus corridor |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases` from the reference model |
| `signoff run signoff/fte.toml --only bench --out build/bench` | the bench on the RTL |

`build/` is best made a link to a folder under `/var/cache`. A stage reruns when the content of its inputs changes.

## Documents

- `doc/interface.rst`: the specification of what is seen at the ports, with the packet formats and the arithmetic
  of every result.
- `doc/plan.rst`: units, memories, clocks, scan, floorplan and power grid, with their budgets.
- `doc/design_review.rst`: the faults found in the plan and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.

RTL freeze has not been declared.
