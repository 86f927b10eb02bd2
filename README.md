# Gadulka-FTE

Gadulka-FTE is the feature-tracking engine of a camera SoC, one flat block (`fte`, top module `fte_top`) in IHP
SG13G2 with a 115 MHz core clock and 14 SRAM macros. It tracks up to 256 features a frame for eight cameras at
60 frames/s: a pyramidal Lucas-Kanade unit refines each track over four pixel lanes, and a rescue unit re-finds lost
tracks by Hamming distance between 256-bit descriptors. It also carries the ISP's 145-bit DRAM write bus from west
to east through two pipeline stages. Scan shift is staggered over four clock groups.

![Placed design, run route-2](runs/placed.png)

The picture shows run route-2 after detailed placement, with 180 um streets between the macros of each row: macros in grey, scan flip-flops coloured by clock group
(0 red, 1 green, 2 blue, 3 orange), other cells in light blue, the ten TopMetal1 supply taps in black on the north and
south edges.

The design is not signed off. The RTL is frozen, the bench with coverage and mutants passes, and the flow's first
global route has no overflow. Setup misses by 1.6 ns at global route and the reroute after repair is congested, so
detailed routing, the GDS and the whole sign-off run have not been done yet, and the cell count is over the estimate.

## Targets and results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Cycles a tracked feature at four lanes | at most 300 | 288.0 (bench, result spacing) | c5efee2, bench-2 |
| Cycles a 256-track frame | at most 239,583 | 69,684 | c5efee2, bench-2 |
| Bench runs | all pass | 12 of 12 | c5efee2, bench-2 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20, 5 survivors | c5efee2, bench-2 |
| Coverage, lines and branches | 90% each | 100%, 99.7% | c5efee2, bench-2 |
| Cells | about 31,000 | 36,008 logic, 6,653 flip-flops, 1,078 ties | fb172f1, synth-1 |
| Utilization | 52% | 48.7% placed, 51.9% with the tree and repair allowance | fb172f1, synth-1 |
| Setup slack after placement, slow corner | -0.43 ns or better | -0.096 ns | fb172f1, synth-1 |
| Scan chains | 16, balanced within 5% | 16, 413 to 422 flops | fddc910, netlist-2 |
| Flip-flops a group | a quarter within 0.5% | 1,655, 1,657, 1,666, 1,687 | fddc910, netlist-2 |
| Timing in every mode at both corners | met | at global route, slow corner, func: setup -1.614 ns after repair; not routed, so not signed off | 63c2583, route-2 |
| Static IR drop, each rail | 1.6% at measured power | not run | |
| Hold buffers | under 10% of cell area | 1.37% after the clock tree, 0.29% at macro inputs | 7ed80df, tree-2 |
| Scan shift through all 16 chains, netlist | passes | 13,678 bits, 0 mismatches, phase right, no macro enabled (placed netlist) | fddc910, netlist-2 |
| Memory BIST on every macro, netlist | passes, fail register readable | done after 20,488 cycles, `bist_fail` low, fail register clear on the chains (placed netlist) | fddc910, netlist-2 |
| Shift toggle activity | at most 25% an edge | 13.09% random patterns, 12.69% 0011 flush (placed netlist) | fddc910, netlist-2 |
| Control outputs after reset, four-state | never unknown | none unknown in 42 samples (placed netlist, Icarus) | fddc910, netlist-2 |
| Global route overflow | none | 0 in the first global route after 31 passes; the incremental route after repair stops with GRT-0232 | 63c2583, route-2 |
| DRC, LVS | clean | not run | |

The open items are listed in `signoff/pending`. `runs/runs.rst` has the table of runs.

## Tools

The project needs these installed tools: the sign-off command `signoff`, which is the project's sign-off (only
SIGNOFF PASS is signed off), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the
IHP SG13G2 kit under `$PDK_ROOT`, Python 3 (standard library only) and GNU make.

## Use

The test command is `bash .ci/run`. It runs the sign-off command on the lock, the design description, the bench and
the coverage and the mutants, the flow through placement with its constraint, macro and supply checks, the sign-off command's early
run on the placed database, and the floorplan and scan check, and it closes with a count of passed and failed steps.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan flop replacement, power grid, placement with scan stitched and ties shared, in `build/flow` |
| `make cts`, `make grt`, `make route`, `make final` | clock tree with repair in all four modes at both corners, global route with antenna diodes and repair, fill and detailed route, then `final.odb`, netlist, SPEF and `final.gds` |
| `make handoff` | the hand-off views in `build/handoff`: GDS, abstract LEF, netlist, SPEF, a Liberty timing model for each corner, the SDC files and the bus stages' timing report |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command in both power variants (`func`, `shift`) and every check below with its bad case, with one verdict a step (hours; outside CI) |
| `make check-clock-tree` | skew and insertion delay of each clock and group at both corners |
| `make check-hold-buffers` | hold-buffer area across all modes against 10% of cell area, with the share at the macro inputs |
| `make check-current-density` | grid current density from the sign-off runs' current files against 56% of DCCURRENTDENSITY at the measured power |
| `make ci-place` | the flow through global placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, groups, routing layers and the bus corridor |
| `make netlist-checks` | the netlist checks on `NETLIST_DB` (default `build/flow/final.odb`): scan description, scan shift simulation, memory BIST, shift activity and the four-state run |
| `make netlist-checks-bad` | each netlist check on its bad case in `tests/cases`, passing only where the check fails |
| `make scan-description` | traces the chains in `NETLIST_DB` and writes `doc/scan_chains.txt` |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases` from the reference model |
| `signoff run signoff/fte.toml --only bench --out build/bench` | the bench on the RTL |

`build/` is best made a link to a folder under `/var/cache`. A stage reruns when the content of its inputs changes.

Each netlist check has its own target (`netlist-shift`, `netlist-bist`, `netlist-activity`, `netlist-xcheck`,
`scan-description`) and a bad case (the same name with `-bad`). They write the netlist with OpenROAD, simulate it in
Verilator with cell models from the kit's Liberty, and run the four-state check in Icarus with the kit's own cell models.
Every register starts from a random value of `SEED` (default 1). The netlist figures above come from the placed
database, since the routed one does not exist yet.

## Documents

- `doc/interface.rst`: the specification of what is seen at the ports, with the packet formats and the arithmetic
  of every result.
- `doc/plan.rst`: units, memories, clocks, scan, floorplan and power grid, with their budgets.
- `doc/design_review.rst`: the faults found in the plan and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.
- `doc/scan_chains.txt`: the scan description, generated from the database by `make scan-description`.

## RTL freeze

The RTL is frozen at fddc910, the commit that keeps the BIST fail register through synthesis. From there on, an RTL
change needs a reason from a report, a review or a failing test, and the bench's coverage (90% of lines and branches)
runs in CI.
