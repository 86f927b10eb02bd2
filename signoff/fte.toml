include = ["signoff/fte.limits.toml", "signoff/variant/$variant.toml"]
name = "fte-$variant"
design = "design.json"

# Every tool's time-out is doubled. The bench's twelve RTL runs take about
# 23 s of simulation with half of the machine's cores busy, and under CI
# load they have taken 1.4 times as long, close to the bench's 40 s.
patience = 2

[vars]
variant = "func"
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# port budgets that the specification's limits leave open
# bus_rst_n is synchronous to bus_clk and is timed like bus_in_*.
[[timing.port]]
name = "bus_rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]

# The tester drives and strobes the functional pins like the test pins.
[[timing.port]]
name = "s_axis_*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "m_axis_*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "bus_in_*"
modes = ["shift", "capture"]
input_pct = [0, 40]

[[timing.port]]
name = "bus_out_*"
modes = ["shift", "capture"]
output_pct = [0, 40]

[[timing.port]]
name = "*_rst_n"
modes = ["shift", "capture"]
input_pct = [0, 40]

# Hand-off views committed in handoff/, which make handoff-copy takes from
# the views that make handoff has just built: the abstract, a timing model
# of each modelled mode at each corner, and each mode's constraints.
[[rebuilt]]
committed = "handoff/fte_top.lef"
built = "build/handoff/fte_top.lef"

[[rebuilt]]
committed = "handoff/fte_top_func_*.lib"
built = "build/handoff/fte_top_func_*.lib"

[[rebuilt]]
committed = "handoff/fte_top_shift_*.lib"
built = "build/handoff/fte_top_shift_*.lib"

[[rebuilt]]
committed = "handoff/fte_top_capture_*.lib"
built = "build/handoff/fte_top_capture_*.lib"

[[rebuilt]]
committed = "handoff/fte_top_*.sdc"
built = "build/handoff/fte_top_*.sdc"

# memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer, then one release register for each region on the same edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "in scan mode the pin bypasses the reset synchronizer and its release registers and drives every clear directly, timed on test_clk at the tester budget"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
modes = ["func", "bist"]
reason = "an outside pin with no clock, sampled by a two-flop synchronizer"

# scan_en needs no entry. It is held in func, bist and shift, and capture
# times it on test_clk, its clear of the phase counter included. Naming it
# here would take its timed fanout out of the search.

# scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, scan_mode = 0 }
stage = "layout"
reason = "the chains are stitched after global placement; until then the scan inputs are unread and the scan outputs tied low"

# lockup latches
[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches (sg13g2_dllrq_1) hold the scan data for half a cycle where a chain crosses between the bus_clk and core_clk trees"

# Supply feed. The grid is fed at its own supply pins, five TopMetal1 taps a
# rail: three on the north edge centred at W/6, W/2 and 5W/6, two on the
# south edge at W/4 and 3W/4, VDD 30 um west of each centre and VSS 30 um
# east, each 20 um wide. The power grid stage places them from the die
# width, which follows the synthesized area, so power.sources is left out
# and the drop is taken from those pins wherever the die ends up.

# Faults of this design. The short ones patch the RTL and must fail a
# bench run; the BIST one must fail the stuck-cell runs of
# tb/bist_fault.sh, which the bench cannot make.
[[fault]]
name = "scan_groups_together"
patch = "tests/faults/scan_groups_together.patch"
fails = "bench:run/test=shift"

[[fault]]
name = "bus_one_stage"
patch = "tests/faults/bus_one_stage.patch"
fails = "bench:run/test=bus,seed=7"

[[fault]]
name = "bist_last_reads_unchecked"
patch = "tests/faults/bist_last_reads_unchecked.patch"
command = "bash tb/bist_fault.sh"
says = "FAIL bist_fault"

[[fault]]
name = "rescue_takes_lk_track"
patch = "tests/faults/rescue_takes_lk_track.patch"
fails = "bench:run/test=config"

[[fault]]
name = "config_at_once"
patch = "tests/faults/config_at_once.patch"
fails = "bench:run/test=config"

# This one needs the routed database, which only the full flow makes, and
# a netlist simulation of every chain (about two minutes each way).
[[fault]]
name = "unstaggered_netlist"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/unstagger_database.tcl"
command = "make netlist-shift THREADS=2"
says = "FAIL scan shift"
needs = ["build/flow/final.odb"]
release = true
