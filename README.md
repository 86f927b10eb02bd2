# Gadulka-FTE

Gadulka-FTE is the feature-tracking engine of a camera SoC, one flat block (`fte`, top module `fte_top`) in IHP
SG13G2 with a 115 MHz core clock and 14 SRAM macros. It tracks up to 256 features a frame for eight cameras at
60 frames/s: a pyramidal Lucas-Kanade unit refines each track over two pixel lanes, and a rescue unit re-finds lost
tracks by Hamming distance between 256-bit descriptors. It also carries the ISP's 145-bit DRAM write bus from west
to east through two pipeline stages. Scan shift is staggered over four clock groups.

![Global-routed placement by unit, run grt-11](runs/grt.png)

The picture shows the placed design of run grt-11 coloured by unit, with the global route's track use over it (made by
`make place-pictures`): the descriptor and window memories in rows at the north and south edges, the bus corridor on
Metal5 over the north row, the rescue slices in the channels between their memories, the loader, merger and BIST in
the hub round the track table, and the LK unit in the east between the window memories. The input and output stream
pins sit in the middle channel, so the loader's input registers and the output unit reach down it from the north and
south edges. Track use passes 90% in the channel between KD1 and TD1, along the south edge of TD1 over the loader, in
spots over the merger and over the LK unit. The core is 2,978.88 x 1,489.32 um (die 3,019.20 x 1,534.68 um) at 51.5%
placed (run grt-11, 02e7cf7).

The design has two pixel lanes, the number nearest the planned size, and registers at every crossing between units.
The RTL is frozen at 02e7cf7. Release 1.0 (c8c64ee) is route-6's layout, and another build of its commit gave another
layout (Release 1.0 below); the flow now repeats. Run record-1 built the candidate of release 1.1 (b7715b0) from an
empty build folder at fourteen threads, the release's count, in 5 h 12 min, with the same DEF at every stage that
earlier builds at three, six and eight threads reached (to the ECO stage's first round), and renewed its record with
`make signoff RECORD=1`. The candidate carries 500 spare cells for metal-only changes (run spare-1) and a clock tree
balanced on a global route with a driver on each side of a memory row and once more on the extracted routes (runs
skew-2 and route-8): `make check-clock-tree` passes on its final database in func and shift at every corner, with
register skew of 0.206, 0.262, 0.198 and 0.233 ns in groups 0 to 3 at the slow corner. Its hand-off models of func,
shift and capture at each corner are committed, and `make handoff-timing` passes at every corner in every modelled mode, each port group reading the block's own
slack to within 0.05 ps. Sign-off reads setup +0.624 ns and hold +0.041 ns (release 1.0: +0.703 and +0.054 ns),
56.39 mW in func and 27.86 mW in shift, and passes drc, lvs, antenna, power, ir and 23 more checks in both variants.
One check fails in both variants: sign-off's extraction reads one tie net of spare cells in two parts. The final
stage now joins the end-to-end segments of such a net, with the same shapes, and sign-off's parasitics check then
passes (run parasitics-1). The record has not yet been renewed on the layout that the flow now builds, so release 1.1
has not been made.

## Targets and results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Cycles a tracked feature at four lanes | at most 300 | 288.0 with the bench built at four lanes (`make lanes`); 576.0 of 600 at two lanes, the laid-out count, and 396.0 of 400 at three | 04b6e13, lanes-1 |
| Cycles a 256-track frame | at most 239,583 | 131,575 at two lanes | 7d6452a, CI |
| Bench runs | all pass | 17 of 17 items, 22.2 s of RTL simulation against the 40 s allowed (26.2 s for the bench of 6215b61 on the same machine), with `patience` 2 for loaded machines | 0fb8bf9, CI |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20; the survivors 95, 100 and 109 cannot change a port (below) | 0fb8bf9, CI |
| Coverage, lines and branches | 90% each | 100%, 99.88% | 0fb8bf9, CI |
| Cells | about 31,000 (estimate) | 48,891 synthesized (34,953 logic, 6,533 flip-flops, 6,612 ties, 349 clock gates, 430 buffers, 14 macros) and 41,835 in sign-off's size check, with buffers, ties and macros aside (bound 93,000). `doc/plan.rst`, section Size, gives them by unit with the reasons | 02e7cf7, grt-11 (synthesis), 1f87792, signoff-2 (size check) |
| Utilization | 52% | 51.5% placed (cells and macros over the core) | 02e7cf7, grt-11 |
| Die area | 4,540,000 to 4,650,000 um² | 4,633,506 um² (3,019.20 x 1,534.68 um) | 02e7cf7, grt-11 |
| Timing in every mode at both corners | met | met in every mode at the slow, typical and fast corners on sign-off's extraction: setup +0.624 ns (slow, func and bist), +0.725 ns capture, +2.669 ns shift; hold +0.041 ns at the fast corner in every mode (release 1.0: +0.703 and +0.054 ns); recovery and removal met | b7715b0, record-1 |
| Setup at global route after repair | within 0.1 ns of met | on a fresh global route: func and bist +0.165 ns, shift +2.256 ns, capture +0.103 ns; hold at least +0.194 ns slow, +0.049 ns fast, every mode; no slew or load miss | 1d3e339, grt-13 |
| Clock tree, register skew in a group | at most 0.30 ns | 0.206, 0.262, 0.198 and 0.233 ns in groups 0 to 3 at the slow corner, 0.134 to 0.169 ns typical, 0.106 to 0.130 ns fast, in func and shift on the final database with its extraction; `make check-clock-tree` passes in every mode and corner (release 1.0: 0.295, 0.409, 0.242 and 0.378 ns at the slow corner, open). Cause and fix: a driver on each side of a memory row, the tree balanced on a global route and once more on the extracted routes (runs skew-1, skew-2, route-8) | b7715b0, record-1 |
| Static IR drop, each rail | 1.6% at measured power | 0.28% in func (56.39 mW) and 0.15% in shift (27.86 mW, the shift alone), worse rail, fed at the five taps only (release 1.0: 0.251% and 0.137% at 53.5 and 27.2 mW) | b7715b0, record-1 |
| Grid current density | under 56% of DCCURRENTDENSITY | 20.44% func, 10.52% shift (the worse rail of each; `make check-current-density` on the sign-off runs' currents) | b7715b0, record-1 |
| Hold buffers | under 10% of cell area | 1.79% (1,106 `hold*` cells, 17,848 um², 0.27% at macro inputs, from the ECO stage's last measure); `make check-hold-buffers` reads 4.38% because it also counts the clock tree's delay cells | b7715b0, record-1 |
| Scan chains | 16, balanced within 5% | 16, 404 to 412 flops (final database) | b7715b0, record-1 |
| Flip-flops a group | a quarter within 0.5% | 1,638, 1,631, 1,645, 1,617 (placed) | 02e7cf7, grt-11 |
| Scan shift through all 16 chains, netlist | passes | 13,306 bits, 0 mismatches, phase right, no macro enabled; the seven passes of the bring-up patterns, 39,613 bits, 0 mismatches (final netlist) | b7715b0, record-1 netlist checks |
| Memory BIST on every macro, netlist | passes, fail register readable | done after 20,491 cycles, `bist_fail` low, fail register clear (final netlist) | b7715b0, record-1 netlist checks |
| Shift toggle activity | at most 25% an edge | 13.60% random patterns, 12.53% 0011 flush, 17.21% the worst edge of the bring-up patterns (final netlist) | b7715b0, record-1 netlist checks |
| Control outputs after reset, four-state | never unknown | none unknown in 42 samples (final netlist, Icarus) | b7715b0, record-1 netlist checks |
| Global route overflow | none | 0 (17.7% of tracks used) | 1d3e339, grt-13 |
| DRC | clean | clean, the kit's deck with its extra rules (macros as black boxes; density not checked), 94 min beside the other checks | b7715b0, record-1 |
| LVS | clean | clean, every pin and port on its net (macros as black boxes) | b7715b0, record-1 |
| Antenna | none | none (20 nets after detailed routing, mended by the ECO stage in its balance session) | b7715b0, record-1 |
| Slew, capacitance, fanout | within Liberty's and the SDC's limits | no pin over (sign-off's electrical check, 37 of 37 items in each variant) | b7715b0, record-1 |
| Whole sign-off run, both variants | SIGNOFF PASS | SIGNOFF FAIL in `func` and `shift`: 28 checks pass in each; `parasitics` fails on one tie net of spare cells, and `rebuilt` failed only on its stale pending row, now removed. The final stage now joins that net's end-to-end segments, and `parasitics` passes at every corner on a final database so built (00e8809, parasitics-1). Release 1.0 (c8c64ee) passed on route-6 | b7715b0, record-1 |

The three mutants that survive at 0fb8bf9 change nothing that is seen at a port, for any inputs:

- 95, `u_rescue.sampled` without its reset (`rtl/fte_rescue.v:286`). The flag is loaded from `keypoint_read`, which
  the reset clears, on every edge of the rescue clock, and the next stage (`captured`) stays in reset until the third
  edge after release, so a stale flag is gone before it is read. In scan mode the reset reaches `captured` directly,
  and a stale flag can start one empty pass of the comparison pipeline. Every register that the pass reaches is
  cleared when the rescue unit takes its next track, and no track can be taken within four edges of a reset.
- 100, the keypoint descriptor memories enabled in every cycle (`rtl/fte_rescue.v:170`). The added accesses are
  reads, since the write enables are unchanged. Their data reach only the wrapper's read register, which the popcount
  slices sample two edges after a cycle in which `keypoint_read` was high, and in that cycle both designs read the
  same address. The wrapper's BIST compare counts only reads made with the BIST select. Only the power changes.
- 109, `own_iter` forced high outside a slot's last cycle (`rtl/fte_lk.v:572`). In slots that set up a level or
  stay idle, the LK unit also reads tile rows 2 to 4 into the row buffer. The loader's ready comes from its own copy
  of the read schedule and a loader write wins the port, so no write moves. A set-up slot takes no pixels from the
  row buffer, and every row that an iteration uses is read again in its slot, or at the end of the slot before it,
  after the extra reads, to a place that the row bookkeeping records whatever its start. Only the power changes.

The sign-off command plants the project's own faults from `tests/faults` (`[[fault]]` in `signoff/fte.toml`): all
scan groups shifting on one edge, one bus stage dropped, BIST leaving the last element's reads unchecked (caught by
`tb/bist_fault.sh`, since no bench run can make a memory fail), the rescue scan taking a track that the LK unit owns,
and a CONFIG packet applied at once. Each fails its run. The sixth, unstaggered group gates in the routed database,
needs a full run and is planted only at a release: release-1 planted all six and each was caught (faults 6 of 6).

`runs/runs.rst` has the table of runs. `runs/signoff.csv` holds the candidate's main figures, written by the sign-off command itself in `make signoff
RECORD=1` on record-1's final database (b7715b0); route-6's, which release 1.0 was judged against, are in its history
at c8c64ee.

Hold on record-1's final database with the flow's extraction (`make hold-endpoints`, one session a mode and corner,
b7715b0): the worst endpoint at the fast corner is `u_win3.u_macro/A_DIN[31]` from `u_lk.port_data_q[127]_reg` at
+0.013 ns in func and bist, and `u_lk.ring_q[479]_reg/SCD` at +0.023 ns in shift and capture; at the slow corner
+0.138 ns in every mode; no endpoint misses. Release 1.0 read +0.023 ns there on route-6 (8b5f2f2). The ECO stage
leaves the func endpoint under its margin of 0.02 ns, since a buffer there would break its setup margin (run
record-1). `doc/hold.rst` gives the endpoint tables of route-6; they have not been regenerated on record-1's layout.

## Release 1.1

Release 1.1 has not been made. Its candidate (b7715b0) was built from an empty folder at fourteen threads and its
record renewed (run record-1), but its sign-off ends in SIGNOFF FAIL in both variants on one net's parasitics. The
extraction orders the net's wire so that one part of it is lost, and the final stage now writes the end-to-end
segments of such a net as one segment with the same shapes, after which sign-off reads it whole (run parasitics-1,
00e8809). Rebuilt from an empty folder, the candidate gave record-1's DEF again up to the ECO stage's balance
(9_0_skew), and the ECO stage is again record-1's, so the flow's layout is expected to differ from record-1's in that
wire alone. Its ECO and final stages and its record (`make signoff RECORD=1`) have not been run to the end. The release run is `make signoff RELEASE=1` (fourteen threads and seven cores a
variant by default) in a fresh clone with an empty build folder; on this machine it takes about 6 h 50 min.

## Release 1.0

Release 1.0 is c8c64ee, route-6's layout. `make signoff THREADS=12 SIGNOFF_JOBS=7 RELEASE=1` there ends in SIGNOFF
PASS in both power variants with the release bars, and every check of the sign-off command ran (`runs/release-1.rst`
gives each verdict, the time each step took, how the build was reached and the files with their sizes). The build
reused the stages up to detailed routing from a clean clone at f1531a2, whose inputs for those stages equal c8c64ee's;
the release record says so step by step.

A build of 1.0's commit from an empty folder does not give this layout. A fresh clone of 04cad1e (c8c64ee's design and
flow) with an empty build folder, built by `make signoff THREADS=12 SIGNOFF_JOBS=7 RELEASE=1` in one command, took
3 h 10 min and built a different layout from the same synthesis (48,891 cells). It had 2,710 credit diodes, 26 of them
over 50 um from their pin (route-6: 2,499 and 15), 20 antenna nets after detailed routing (18), 995 hold buffers (962)
and 976,644 um² of cells (971,408). Its sign-off read setup +0.575 ns (+0.703) and hold +0.048 ns (+0.054), and group
skew at the slow corner 0.289, 0.536, 0.357 and 0.579 ns (0.295, 0.409, 0.242 and 0.378). Both variants failed
`rebuilt` on all eight committed views and `record` on 288 excepted endpoints against 284, while every physical check
passed. `make signoff` exited 0 although its table held three FAIL verdicts, which is now an exit status of 1. The
committed views of 1.0 therefore belong to route-6's own build folder, and the release is not repeatable from its
commit.

Met: every target in the table above except the clock tree's group skew and the cell estimate, with sign-off's timing, drc, lvs, antenna, electrical,
gatesim, equiv, rtl, structure, crossings, power, ir, mutants, faults and the rest passing in both variants.

Open, listed in `signoff/pending` with their figures and causes:

| Row | Figure | Cause |
|---|---|---|
| clock_tree | register skew 0.409 ns in group 1 and 0.378 ns in group 3 at the slow corner, against the plan's 0.30 ns | two clock nets cannot cross a memory column on the vertical layers and run round its end, which the tree stage's placement estimate does not see; a tree stage that gives each side of a memory row its own leaf driver and balances on a global route reads every group at 0.250 ns or less on a fresh route at the end of the global-route stage (run skew-2) and is not yet routed; on the repeatable placement with spare cells it reads 0.302 and 0.308 ns in groups 0 and 3 after the routed balance and 0.348 ns in group 3 after the stage's repair sessions |
| handoff_timing | release 1.0's models read input setup up to 0.346 ns and output hold up to 0.104 ns above the block's own (slow corner, route-6) | they hold no on-chip variation and one clock-to-output an output; the fitted models that replace them (Hand-off views) are not yet built from a routed database |
| rebuilt | the fitted models named in `signoff/fte.toml` are not committed yet | `handoff/` holds release 1.0's models until `make handoff` runs on a routed database with the fitted method |
| cell_count | 48,891 synthesized cells against the plan's estimate of about 31,000 | two pixel lanes, the least-delay mapping of the MAC and divider, the merger's second ownership read and one tie a constant bit before placement |

## Tools

The project needs these installed tools: the sign-off command `signoff`, which is the project's sign-off (only
SIGNOFF PASS is signed off), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the
IHP SG13G2 kit under `$PDK_ROOT`, Python 3 (standard library only), a Tcl 8.6 shell (`tclsh`) and GNU make.

## Use

The test command is `bash .ci/run`. It runs the sign-off command on the lock, the design description, the bench and
the coverage and the mutants, the sustained workload at two, three and four pixel lanes (`make lanes`), the flow through placement with its constraint, macro and supply checks, the sign-off command's early
run on the placed database, and the floorplan and scan check, and it closes with a count of passed and failed steps.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan flop replacement, power grid, placement with scan stitched and ties shared, in `build/flow` |
| `make cts`, `make grt`, `make route`, `make final` | clock tree balanced with delay cells and repaired in all four modes at both corners; global route with diodes at the macros and repair on the routes; a second global route with antenna repair, fill and detailed route; then `final.odb`, netlist, SPEF and `final.gds`, with the end-to-end segments of every net that the extraction reads in parts joined first (`flow/final_parts.tcl`) |
| `make handoff` | the hand-off views in `build/handoff` from `build/flow/final.odb`, which it does not rebuild: GDS, abstract LEF, netlist, SPEF at slow and fast, a Liberty timing model of `func`, `shift` and `capture` at slow, typical and fast, the constraints of each mode and the bus stages' timing report |
| `make handoff-copy` | copies the built abstract, timing models and constraints into `handoff/`, where they are committed |
| `make handoff-timing`, `make handoff-timing-bad` | the integrator's timing session at each corner in each modelled mode on the committed views, port by port against the block, and its bad cases in `tests/cases` |
| `make integration-tables` | the integration guide's tables in `doc/integration/`: pins and supply taps from `INTEGRATION_DB` (default `build/flow/final.odb`), clock insertion delays and the bus pins' timing from an extraction of it at each corner, and power from the sign-off reports; `LAYOUT_RUN` and `SIGNOFF_RUN` name the runs in the tables |
| `make eco` | the ECO stage, `9_eco.odb` from `8_route.odb`: first each group's clock tree balanced on the extracted routes (`flow/eco_balance.tcl`, session `9_0_skew`), then each mode measured on the extracted routes, setup repaired by sizing and slew by buffering in func, hold repaired, shorted nets routed again and diodes put at the antenna gates, in rounds until none is left (`flow/eco.sh`); `make final` reads its database |
| `make picture` | the picture of the routed GDS in `runs/routed.png` |
| `make spare-list` | every spare cell of `SPARE_DB` (default `build/flow/final.odb`) with its place, whether it is free and held, and a spare flop's clock net, in `build/flow/reports/spare_cells_list.txt`; with `SPARE_NET=NAME` also the free spares of each kind nearest that net |
| `make model-tables` | the table of the timing models against the block in `doc/integration/models.rst`, from the hand-off logs |
| `bash scripts/compare_builds.sh A B` | the DEF digest of every stage in two build folders side by side, and the first stage in which they differ |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command in both power variants (`func`, `shift`) and every check below with its bad case, with one verdict a step (hours; outside CI). `THREADS` sets the flow's threads and `SIGNOFF_JOBS` the cores of each sign-off run; `RECORD=1` renews `runs/signoff.csv`, the committed hand-off views and `doc/scan_chains.txt` from the build, and `RELEASE=1` applies the release bars (the two can't be combined). It exits 1 when a step fails or a variant doesn't end in SIGNOFF PASS; without `RELEASE=1` a step whose misses are all listed in `signoff/pending` counts as open, as SIGNOFF OPEN does, and the table says which |
| `make check-clock-tree` | skew in and between groups, clock-pin slew and port-register arrivals per clock, in func and shift at slow, fast and typ, on the final database with its extraction (`CLOCK_TREE_STAGE=6_cts` for the tree stage's). `CHECK_GLOBAL_ROUTE=1` reads the stage on a fresh global route with the routing stages' layer adjustments and clock rules, so that you can judge a stage before detailed routing, and `CHECK_PLACEMENT=1` on the placement estimate |
| `make check-hold-buffers` | hold-buffer area across all modes against 10% of cell area, with the share at the macro inputs |
| `make check-current-density` | grid current density from the sign-off runs' current files against 56% of DCCURRENTDENSITY at the measured power |
| `make ci-place` | the flow through global placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make place-pictures` | the placed and global-routed pictures coloured by unit, `runs/placed.png` and `runs/grt.png` |
| `make grt-timing` | each mode at both corners on a fresh global route of `7_grt.odb`, as the routing stage sees it |
| `make route-detours`, `make clock-arrivals` | on a fresh global route of `6_cts.odb`: the nets routed over twice their pins' bounding box, and the latest and earliest register clock arrivals with their clock paths |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, groups, routing layers and the bus corridor |
| `make netlist-checks` | the netlist checks on `NETLIST_DB` (default `build/flow/final.odb`): scan description, scan shift simulation, memory BIST, shift activity, the four-state run and the scan load and unload patterns |
| `make netlist-checks-bad` | each netlist check on its bad case in `tests/cases`, passing only where the check fails |
| `make scan-description` | traces the chains in `NETLIST_DB` and fails when they differ from the committed `doc/scan_chains.txt`; `SCAN_DESCRIPTION_COPY=1` renews that file instead |
| `python3 scripts/scan_patterns.py` | regenerates the scan load and unload patterns in `tests/cases/scan_patterns` from `doc/scan_chains.txt` |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases` from the reference model |
| `signoff run signoff/fte.toml --only bench --out build/bench` | the bench on the RTL |
| `make lanes` | the bench's sustained workload built at two, three and four pixel lanes in `build/lanes`, with cycles a track against 600, 400 and 300 (`LANES` picks the counts) |

`build/` is best made a link to a folder under `/var/cache`. A stage reruns when the content of its inputs changes.

Each netlist check has its own target (`netlist-shift`, `netlist-bist`, `netlist-activity`, `netlist-xcheck`,
`netlist-patterns`, `scan-description`) and a bad case (the same name with `-bad`). They write the netlist with
OpenROAD, simulate it in Verilator with cell models from the kit's Liberty, and run the four-state check in Icarus with
the kit's own cell models.
Every register starts from a random value of `SEED` (default 1). The netlist figures in the targets table come from
record-1's final database.

## Hand-off views

`make handoff` writes the views for chip integration from the final database into `build/handoff`, and `make
handoff-copy` puts the abstract, the nine timing models and the four mode constraints into `handoff/`. The sign-off
command's rebuilt check compares the committed files with the ones just built. The constraints
`handoff/fte_top_MODE.sdc` are generated by `scripts/handoff_sdc.tcl` and stand alone. They give every port budget as
a plain delay from the mean clock arrival at the block's registers, which they hold for each corner (set `fte_corner`
before reading one).

There is a timing model for each of `func` (which also serves `bist`), `shift` and `capture` at each corner,
`handoff/fte_top_MODE_CORNER.lib`, each made in sessions of its own with one corner and one mode loaded. Each starts
from `write_timing_model` without driving cells (`flow/handoff_model.tcl`), which gives nominal arcs with only the
latest clock-to-output. `flow/handoff_block.tcl` then times the block's ports with and without the constraints'
derates, and `flow/handoff_fit.tcl` completes the model in three steps:

- Each setup and hold time takes the slack that the derates cost the block at its port (0.15 to 0.35 ns at the
  slow corner in the rehearsal), because a chip session derates the model's delay arcs but not its timing checks.
- Each output gets its earliest clock-to-output beside its latest, so that hold is read at the earliest launch. The
  earliest group carries `sdf_cond : "earliest"`, because OpenSTA keeps only the last of two groups that are alike.
- The model is timed in the chip stand-in at the specification's driver and load, and each arc is moved by what the
  stand-in reads above the block's own slack at that port. At a synchronous port this is the driver's delay into the
  pin's lumped load against the extracted port net, a few ps. At the pins that `func` bounds by a delay without clock
  latency (`core_rst_n`, `bist_start`, the scan pins, `bist_done` and `bist_fail`) it is also that latency, which
  the model's arcs contain, so those arcs hold only with the hand-off constraints.

`make handoff-timing` times a chip stand-in of its own (`tests/cases/handoff_integration/fte_chip.v`) that reads
only the committed abstract and one model, with the technology LEF and the kit's `sg13g2_buf_4` as the constraints'
driving cell, in every modelled mode at every corner. It checks the abstract's pins and obstructions and times each
port group at the specification's budgets, derates and uncertainty in. It compares every port with the block on its
own layout and SPEF under the same constraints and fails where the model reads more than 0.5 ps above the block or
less than the block by as much as the block's own slack, and it checks that hold reads the earliest clock-to-output
and setup the latest. Because the fit uses the same stand-in and constraints, the check shows that the committed
models match the layout they were built from, and its bad cases (a doctored arc, release 1.0's slow model and an
abstract on TopMetal2) show that it fails.

The models of this method have not yet been built from a routed database. They were rehearsed on the placed
database of a build of 04cad1e with estimated parasitics, where every port of every modelled mode read the block's
own slack to the 0.1 ps that the check prints and the three bad cases failed (`runs/handoff-2.rst`). The fit
leaves no pessimism at any port group by construction, since it moves each port's arcs onto the block's own slack
in the stand-in, and no port group is optimistic. `doc/integration.rst` gives this by port group. Until `make
handoff` runs on a routed database of this commit, `handoff/` holds release 1.0's views, and `signoff/pending` lists
handoff_timing and the rebuilt check.

Release 1.0's models held no on-chip variation and kept one clock-to-output an output, so a chip session read
input setup up to 0.346 ns and output hold up to 0.104 ns above the block's own (route-6, slow corner), and they
covered `func` only.

Besides its five taps, each supply pin in the abstract holds the ends of the five widened TopMetal1 stripes under
them, 1.64 um deep at both edges, so the north and south edges show supply shapes where the plan has no tap.

## Documents

- `doc/interface.rst`: the specification of what is seen at the ports, with the packet formats and the arithmetic
  of every result.
- `doc/plan.rst`: units and their size, memories, clocks, scan, floorplan and power grid, with their budgets.
- `doc/design_review.rst`: the faults found in the plan and the test or run that covers each.
- `doc/integration.rst`: the guide for chip integration: pins, supply taps, metal layers, clocks, port budgets, resets,
  the bus stages' timing for the ISP's owner and power, with tables generated into `doc/integration/` by
  `make integration-tables`.
- `doc/test.rst`: the test guide, with the test pins, modes, shift and capture, lockup latches, memory BIST and
  the bring-up patterns.
- `doc/scan_chains.txt`: the scan description, generated from the database by `make scan-description`.
- `doc/hold.rst`: hold in every mode at both corners, the hold buffers by repair session and the flow's margins
  (`make hold-endpoints hold-doc`), on route-6's layout with signoff-4 (8b5f2f2).
- `doc/power.rst`: the static drop of each rail fed at the five taps, current density, a picture of each rail's drop
  and shift against the functional peak (`make drop-maps power-doc`), on route-6's layout with release-1 (c8c64ee).

## RTL freeze

The RTL is frozen at 02e7cf7, the RTL of run grt-13 (1d3e339), whose global route meets setup and hold in every mode
at both corners with no slew or load miss and no overflow. At that commit synthesis gives 48,891 cells, and the core is
2,978.88 x 1,489.32 um (die 3,019.20 x 1,534.68 um). It had been frozen at fddc910 and opened again for the change to
two pixel lanes, the registers at the crossings between units, the reset release by region, the registered lane sum,
the LK solver's multiply-accumulate and divider steps in modules of their own, and the merger's owner read a cycle
ahead. The LK unit's slot schedule changed at b59d146 for three and four lanes, where the solver now reports each
outcome in the cycle that forms it. At two lanes that RTL elaborates as before, and `make synth` writes the same netlist as before the change
(231297a) byte for byte, so the layout stands. The bench's coverage (90% of lines and branches) and the mutants run in
CI on every change.
