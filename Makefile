# Gadulka-FTE implementation

include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: grt-timing route-detours clock-arrivals all synth floorplan scan pdn gplace place cts grt route eco final picture ci-place \
        check-floorplan check-floorplan-bad spare-list place-pictures check-clock-tree check-clock-tree-bad early \
        clean-flow check-hold-buffers check-hold-buffers-bad \
        check-current-density check-current-density-bad handoff signoff lanes FORCE

export RTL

all: final

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
gplace: $(BUILD)/5_1_gplace.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
grt: $(BUILD)/7_grt.odb
route: $(BUILD)/8_route.odb
eco: $(BUILD)/9_eco.odb
final: $(BUILD)/final.odb $(BUILD)/final.gds

# Each stage also depends on a digest of its inputs' contents, which is
# rewritten only when a file or the list of files changes. A checkout
# that touches files without changing them then reruns nothing.
SETTINGS := flow/config.mk flow/settings.tcl flow/load.tcl
INPUTS_synth     := $(RTL) flow/synth.tcl flow/abc.script flow/abc_mac.script $(SETTINGS)
INPUTS_floorplan := flow/floorplan.tcl $(SETTINGS)
INPUTS_scan      := flow/scan_replace.tcl $(SETTINGS)
INPUTS_pdn       := flow/pdn.tcl $(SETTINGS)
INPUTS_gplace    := flow/global_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/tie_share.tcl $(FUNC_SDC) $(SETTINGS)
INPUTS_place     := flow/detail_place.tcl flow/rebuffer_chains.tcl $(FUNC_SDC) $(SETTINGS)
INPUTS_cts       := flow/cts.tcl flow/cts_repair.tcl flow/clock_balance.tcl flow/clock_sides.tcl flow/rebuffer_chains.tcl $(CONSTRAINTS) $(SETTINGS)
INPUTS_grt       := flow/grt_balance.tcl flow/clock_balance.tcl flow/global_route.tcl flow/grt_repair.tcl flow/clock_routing.tcl $(FUNC_SDC) $(SETTINGS)
INPUTS_route     := flow/detail_route.tcl flow/clock_routing.tcl $(SETTINGS)
INPUTS_eco       := flow/eco.sh flow/eco.tcl flow/eco_balance.tcl flow/clock_routing.tcl $(CONSTRAINTS) $(SETTINGS)
INPUTS_final     := flow/final_parts.tcl flow/final.tcl flow/spef_parts.py flow/stream_gds.py $(SETTINGS)

# Repair sessions after the first global route, each on a fresh global
# route of its own: database:mode. Each func session repairs slew, load
# and setup on its route and the next fresh route detours other nets, so
# func has two sessions after the test modes (grt-10 had one, which read
# -0.660 ns on its own routes and -2.755 ns with 34 slew misses on the
# next fresh route). The list is part of the stage's digest.
GRT_SESSIONS := 7_2_shift:shift 7_3_capture:capture 7_4_func:func 7_grt:func
OPTIONS_grt := $(GRT_SESSIONS)

# Synthesis at another lane count than the RTL's default, for example
# make synth PIXEL_LANES=2 BUILD=build/lanes2. Left empty, the RTL decides.
PIXEL_LANES ?=
export PIXEL_LANES
OPTIONS_synth := $(if $(PIXEL_LANES),PIXEL_LANES=$(PIXEL_LANES))

$(BUILD)/inputs/%.md5: FORCE
	@mkdir -p $(@D) $(BUILD)/logs $(BUILD)/reports
	@{ echo "$(INPUTS_$*)"; $(if $(OPTIONS_$*),echo "$(OPTIONS_$*)";) md5sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

# stages
# Synthesis keeps the date of synth.v when it writes the same netlist, so
# that a change of the RTL or the script that leaves the netlist as it was
# redoes no later stage.
$(BUILD)/synth.v: $(BUILD)/synth.done ;

$(BUILD)/synth.done: $(BUILD)/inputs/synth.md5
	@if [ -f $(BUILD)/synth.v ]; then cp -p $(BUILD)/synth.v $(BUILD)/synth.v.last; fi
	$(YOSYS) -c flow/synth.tcl -q -l $(BUILD)/logs/1_synth.log
	@if cmp -s $(BUILD)/synth.v $(BUILD)/synth.v.last; then \
	    touch -r $(BUILD)/synth.v.last $(BUILD)/synth.v; \
	    echo "synthesis wrote the netlist that the later stages were built from"; \
	fi
	@rm -f $(BUILD)/synth.v.last
	@touch $@

$(BUILD)/2_floorplan.odb: $(BUILD)/synth.v $(BUILD)/inputs/floorplan.md5
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb $(BUILD)/inputs/scan.md5
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(BUILD)/logs/3_scan.log

$(BUILD)/4_pdn.odb: $(BUILD)/3_scan.odb $(BUILD)/inputs/pdn.md5
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/4_pdn.log

$(BUILD)/5_1_gplace.odb: $(BUILD)/4_pdn.odb $(BUILD)/inputs/gplace.md5
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/5_1_gplace.log
	$(OPENROAD) flow/spare_cells.tcl 2>&1 | tee $(BUILD)/logs/5_1_spares.log
	$(OPENROAD) flow/tie_share.tcl 2>&1 | tee $(BUILD)/logs/5_1_ties.log

$(BUILD)/5_place.odb: $(BUILD)/5_1_gplace.odb $(BUILD)/inputs/place.md5
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/logs/5_2_place.log

# Clock tree, then repair one mode a session: setup and hold in func,
# hold in shift and capture, and last setup and hold in bist, which
# times the functional clocks after the test modes' hold buffers.
$(BUILD)/6_cts.odb: $(BUILD)/5_place.odb $(BUILD)/inputs/cts.md5
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/6_1_cts.log
	@rm -f $(BUILD)/reports/6_*_summary.txt $(BUILD)/reports/6_cts_summary.txt
	@previous=6_1_cts; \
	for step in 6_2_func:func 6_3_shift:shift 6_4_capture:capture 6_cts:bist; do \
	    REPAIR_FROM=$$previous REPAIR_TO=$${step%%:*} REPAIR_MODE=$${step##*:} \
	        $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(BUILD)/logs/$${step%%:*}.log || exit 1; \
	    previous=$${step%%:*}; \
	done

# The clock tree balanced on a global route, then global route with repair
# in func, hold in shift and capture, and two more func sessions, each on a
# fresh global route.
$(BUILD)/7_grt.odb: $(BUILD)/6_cts.odb $(BUILD)/inputs/grt.md5
	@rm -f $(BUILD)/reports/7_*_summary.txt
	$(OPENROAD) flow/grt_balance.tcl 2>&1 | tee $(BUILD)/logs/7_0_balance.log
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/logs/7_grt.log
	@previous=7_1_grt; \
	for step in $(GRT_SESSIONS); do \
	    REPAIR_FROM=$$previous REPAIR_TO=$${step%%:*} REPAIR_MODE=$${step##*:} \
	        $(OPENROAD) flow/grt_repair.tcl 2>&1 | tee $(BUILD)/logs/$${step%%:*}_hold.log || exit 1; \
	    previous=$${step%%:*}; \
	done

$(BUILD)/8_route.odb: $(BUILD)/7_grt.odb $(BUILD)/inputs/route.md5
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/logs/8_route.log

# Hold, shorts and antennas repaired on the extracted routes, one mode a
# session in rounds (flow/eco.sh), and func again last, since the test
# modes' hold buffers load functional paths too. A session stops the
# build when its last round leaves a hold miss, a routing violation or an
# antenna net.
ECO_SESSIONS := 9_1_func:func 9_2_bist:bist 9_3_shift:shift 9_4_capture:capture 9_eco:func
# Before them one session balances the groups' clock trees on the
# extraction of the detailed routes (flow/eco_balance.tcl).
ECO_BALANCE := 9_0_skew
OPTIONS_eco := $(ECO_BALANCE) $(ECO_SESSIONS)

$(BUILD)/9_eco.odb: $(BUILD)/8_route.odb $(BUILD)/inputs/eco.md5
	ECO_BALANCE="$(ECO_BALANCE)" ECO_SESSIONS="$(ECO_SESSIONS)" OPENROAD="$(OPENROAD)" bash flow/eco.sh 2>&1 | tee $(BUILD)/logs/9_eco.log

# final database, DEF, netlist and parasitics, then the GDS from the DEF
$(BUILD)/final.odb: $(BUILD)/9_eco.odb $(BUILD)/inputs/final.md5
	$(OPENROAD) flow/final_parts.tcl 2>&1 | tee $(BUILD)/logs/9_final_parts.log
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/logs/9_final.log

$(BUILD)/final.gds: $(BUILD)/final.odb
	$(PYTHON_EXE) flow/stream_gds.py 2>&1 | tee $(BUILD)/logs/9_gds.log

# checks run in CI
ci-place: $(BUILD)/5_1_gplace.odb
	@for sdc in $(FUNC_SDC) $(MODE_SDCS); do \
	    CHECK_SDC=$$sdc $(OPENROAD) flow/ci_place.tcl 2>&1 | tee $(BUILD)/logs/ci_place_$$(basename $$sdc .sdc).log \
	        || exit 1; \
	done

# Timing of each mode at both corners on a fresh global route of the
# global-route stage's database, as the routing stage will see it.
grt-timing: $(BUILD)/7_grt.odb
	@status=0; \
	for mode in func shift capture bist; do \
	    CHECK_MODE=$$mode $(OPENROAD) scripts/grt_timing.tcl 2>&1 \
	        | tee $(BUILD)/logs/grt_timing_$$mode.log || status=1; \
	done; \
	exit $$status

# Diagnostics on a fresh global route of the tree stage's database: the
# nets routed far round, and the latest and earliest register clocks.
route-detours: $(BUILD)/6_cts.odb
	$(OPENROAD) scripts/route_detours.tcl 2>&1 | tee $(BUILD)/logs/route_detours.log

clock-arrivals: $(BUILD)/6_cts.odb
	$(OPENROAD) scripts/clock_arrivals.tcl 2>&1 | tee $(BUILD)/logs/clock_arrivals.log

# Spare cells of a database with their places, written to the reports.
# With SPARE_NET=name it also prints the free spares nearest that net.
SPARE_DB ?= $(BUILD)/final.odb
spare-list:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	SPARE_DB=$(SPARE_DB) SPARE_NET='$(SPARE_NET)' $(OPENROAD) scripts/spare_cells.tcl 2>&1 \
	    | tee $(BUILD)/logs/spare_list.log

check-floorplan: $(BUILD)/5_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# Show that the floorplan check fails on a broken floorplan.
check-floorplan-bad: $(BUILD)/5_place.odb
	@if CHECK_EDITS=tests/cases/floorplan_bad/edits.tcl \
	    CHECK_CHAINS=tests/cases/floorplan_bad/scan_chains.txt \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a broken floorplan"; exit 1; \
	else \
	    grep FAIL $(BUILD)/logs/check_floorplan_bad.log; \
	    echo "check_floorplan failed on the broken floorplan, as it must"; \
	fi

# Skew in and between groups, clock-pin slew and port-register arrivals,
# in func for core_clk and bus_clk and in shift for test_clk, on the final
# database with its extraction at each corner (CLOCK_TREE_STAGE=6_cts for
# the tree stage's). CHECK_GLOBAL_ROUTE=1 reads the stage on a fresh
# global route, CHECK_PLACEMENT=1 on the placement estimate.
CLOCK_TREE_STAGE ?= final
CLOCK_TREE_VIEW := $(if $(filter 1,$(CHECK_GLOBAL_ROUTE)),_route,$(if $(filter 1,$(CHECK_PLACEMENT)),_placement))
CLOCK_TREE_LOGS = $(foreach mode,func shift,$(foreach corner,slow fast typ,\
    $(BUILD)/logs/check_clock_tree_$(CLOCK_TREE_STAGE)_$(mode)_$(corner)$(CLOCK_TREE_VIEW).log))
check-clock-tree: $(BUILD)/$(CLOCK_TREE_STAGE).odb
	@status=0; \
	for mode in func shift; do \
	    for corner in slow fast typ; do \
	        CHECK_STAGE=$(CLOCK_TREE_STAGE) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	            $(OPENROAD) scripts/clock_tree_report.tcl 2>&1 \
	            | tee $(BUILD)/logs/check_clock_tree_$(CLOCK_TREE_STAGE)_$${mode}_$$corner$(CLOCK_TREE_VIEW).log \
	            || status=1; \
	    done; \
	done; \
	if [ $$status -ne 0 ]; then \
	    echo "FAIL check-clock-tree: $$(cat $(CLOCK_TREE_LOGS) | grep -c '^FAIL') failed items over the modes and corners"; \
	else \
	    echo "PASS check-clock-tree: every mode and corner passed"; \
	fi; \
	exit $$status

# Show that the clock tree check fails on a skew limit that no tree meets.
check-clock-tree-bad: $(BUILD)/6_cts.odb
	@if CHECK_SKEW_LIMIT=0.010 CHECK_REPORT=$(BUILD)/reports/clock_tree_bad.txt \
	    $(OPENROAD) scripts/clock_tree_report.tcl \
	    > $(BUILD)/logs/check_clock_tree_bad.log 2>&1; then \
	    echo "clock tree check passed a 10 ps skew limit"; exit 1; \
	else \
	    grep FAIL $(BUILD)/logs/check_clock_tree_bad.log; \
	    echo "clock tree check failed on the 10 ps skew limit, as it must"; \
	fi

# Global route of the placed design, its worst paths by unit, and the
# placed and global-routed pictures by unit in runs/.
place-pictures: $(BUILD)/5_place.odb
	$(OPENROAD) scripts/place_congestion.tcl 2>&1 | tee $(BUILD)/logs/place_congestion.log
	CROSSING_SLACK=2.0 CROSSING_PATHS=20000 $(OPENROAD) scripts/path_crossings.tcl 2>&1 \
	    | tee $(BUILD)/logs/path_crossings.log
	ODB=$(BUILD)/5_place.odb BOXES=$(BUILD)/reports/placed_boxes.txt $(OPENROAD) scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/reports/placed_boxes.txt -rd output=runs/placed.png
	ODB=$(BUILD)/5_place.odb BOXES=$(BUILD)/reports/grt_boxes.txt TILES=$(BUILD)/reports/place_congestion_tiles.txt \
	    $(OPENROAD) scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/reports/grt_boxes.txt -rd output=runs/grt.png

early: $(BUILD)/5_place.odb
	signoff run signoff/fte.toml --early $(BUILD)/5_place.odb --out $(BUILD)/early

clean-flow:
	rm -rf $(BUILD)

# sustained workload at two, three and four pixel lanes against 1200 / lanes
# cycles a track, each build in build/lanes
lanes:
	bash tb/lanes.sh

# hold buffers under a tenth of the cell area, on the final database
check-hold-buffers:
	$(OPENROAD) scripts/check_hold_buffers.tcl 2>&1 | tee $(BUILD)/logs/check_hold_buffers.log

# Show that the hold-buffer check fails on a database with too many.
check-hold-buffers-bad:
	@if CHECK_ODB=$(BUILD)/5_place.odb CHECK_EDITS=tests/cases/hold_buffers_bad/edits.tcl \
	    $(OPENROAD) scripts/check_hold_buffers.tcl > $(BUILD)/logs/check_hold_buffers_bad.log 2>&1; then \
	    echo "check_hold_buffers passed a database with too many hold buffers"; exit 1; \
	else \
	    grep -E "hold-buffer area" $(BUILD)/logs/check_hold_buffers_bad.log; \
	    echo "check_hold_buffers failed on the bad database, as it must"; \
	fi

# Grid current density from the sign-off runs' current files, against
# 56% of DCCURRENTDENSITY at the measured power (70% at 1.25 times).
SIGNOFF_OUT := build/signoff
DENSITY = openroad -python -no_splash -exit scripts/check_current_density.py \
    --odb $(BUILD)/final.odb --tech-lef $(TECH_LEF)
check-current-density:
	$(DENSITY) --run func=$(SIGNOFF_OUT)/fte-func/ir --run shift=$(SIGNOFF_OUT)/fte-shift/ir 2>&1 \
	    | grep -v ORD-0039 | tee $(BUILD)/logs/check_current_density.log

# Show that the check fails on current files with ten times the current.
check-current-density-bad:
	@mkdir -p $(BUILD)/density_bad
	@for file in $(SIGNOFF_OUT)/fte-func/ir/*.current.csv; do \
	    awk -F, -v OFS=, 'NR > 1 { $$7 = $$7 * 10 } { print }' $$file > $(BUILD)/density_bad/$$(basename $$file); \
	done
	@if $(DENSITY) --run func=$(BUILD)/density_bad > $(BUILD)/logs/check_current_density_bad.log 2>&1; then \
	    echo "check_current_density passed ten times the current"; exit 1; \
	else \
	    grep -E "worst|FAIL" $(BUILD)/logs/check_current_density_bad.log; \
	    echo "check_current_density failed on ten times the current, as it must"; \
	fi
# Netlist checks. Each takes the database from NETLIST_DB and works in
# build/netcheck, one folder a variant: good is the database as it is,
# the others carry one fault from tests/cases, which the check must fail.
NETLIST_DB ?= $(BUILD)/final.odb
NETCHECK   := build/netcheck
SEED       ?= 1
VERILATOR  := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN

EDITS_unstaggered    := tests/cases/scan_unstaggered/edits.tcl
EDITS_macro_enabled  := tests/cases/scan_macro_enabled/edits.tcl
EDITS_phase_unreset  := tests/cases/phase_unreset/edits.tcl
EDITS_group_crossing := tests/cases/scan_group_crossing/edits.tcl
STUCK_stuck_bit      := tests/cases/bist_stuck_bit/stuck.txt

.PHONY: netlist-checks netlist-checks-bad scan-description scan-description-bad netlist-shift \
        netlist-shift-bad netlist-bist netlist-bist-bad netlist-activity netlist-activity-bad \
        netlist-xcheck netlist-xcheck-bad netlist-patterns netlist-patterns-bad

# Rewritten only when the database's path or time changes.
$(NETCHECK)/database.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(NETLIST_DB) $$(stat -c %Y $(NETLIST_DB) 2>/dev/null || echo missing)" > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

.SECONDEXPANSION:
.SECONDARY:

$(NETCHECK)/%/fte_top.v $(NETCHECK)/%/probes.svh: $(NETCHECK)/database.txt scripts/netlist_write.tcl $$(EDITS_$$*)
	@mkdir -p $(@D)
	NETLIST_DB=$(NETLIST_DB) NETLIST_DIR=$(@D) $(if $(EDITS_$*),DB_EDITS=$(EDITS_$*)) \
	    $(OPENROAD) scripts/netlist_write.tcl 2>&1 | tee $(@D)/netlist_write.log

$(NETCHECK)/%/scan_chains.txt: $(NETCHECK)/database.txt scripts/scan_description.tcl $$(EDITS_$$*)
	@mkdir -p $(@D)
	NETLIST_DB=$(NETLIST_DB) SCAN_DESCRIPTION=$@ $(if $(EDITS_$*),DB_EDITS=$(EDITS_$*)) \
	    $(OPENROAD) scripts/scan_description.tcl 2>&1 | tee $(@D)/scan_description.log

$(NETCHECK)/%/srams.v: $(NETCHECK)/%/fte_top.v scripts/sram_models.sh $$(STUCK_$$*)
	bash scripts/sram_models.sh $< $@ $(STUCK_$*)

# cell models from the kit's Liberty; the clock gate is in tb/netlist_cells.v
$(NETCHECK)/cells.v: $(SLOW_LIB)
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(SLOW_LIB); write_verilog -noattr $@"

$(NETCHECK)/%/obj/sim: $(NETCHECK)/%/fte_top.v $(NETCHECK)/%/probes.svh $(NETCHECK)/%/srams.v \
        $(NETCHECK)/cells.v tb/netlist_tb.sv tb/netlist_cells.v
	@echo "building the netlist bench in $(@D)"
	$(VERILATOR) --Mdir $(@D) -I$(NETCHECK)/$* --top-module fte_netlist_tb -o sim tb/netlist_tb.sv \
	    $(NETCHECK)/$*/fte_top.v tb/netlist_cells.v $(NETCHECK)/cells.v $(NETCHECK)/$*/srams.v \
	    > $(NETCHECK)/$*/verilator.log 2>&1 || { tail -20 $(NETCHECK)/$*/verilator.log; exit 1; }

# Scan description of the database. The committed doc/scan_chains.txt
# must describe the same chains; SCAN_DESCRIPTION_COPY=1 renews it
# instead, as a recording run of make signoff does.
SCAN_DESCRIPTION_COPY ?= 0
scan-description: $(NETCHECK)/database.txt
	@mkdir -p $(NETCHECK)/good
	NETLIST_DB=$(NETLIST_DB) SCAN_DESCRIPTION=$(NETCHECK)/good/scan_chains.txt \
	    $(OPENROAD) scripts/scan_description.tcl 2>&1 | tee $(NETCHECK)/good/scan_description.log
	@if [ "$(SCAN_DESCRIPTION_COPY)" = 1 ]; then \
	    cp $(NETCHECK)/good/scan_chains.txt doc/scan_chains.txt; \
	    echo "renewed doc/scan_chains.txt from $(NETLIST_DB)"; \
	elif cmp -s $(NETCHECK)/good/scan_chains.txt doc/scan_chains.txt; then \
	    echo "PASS scan-description: doc/scan_chains.txt describes $(NETLIST_DB)"; \
	else \
	    diff doc/scan_chains.txt $(NETCHECK)/good/scan_chains.txt | head -10; \
	    echo "FAIL scan-description: doc/scan_chains.txt differs from the chains of $(NETLIST_DB)"; exit 1; \
	fi

scan-description-bad: $(NETCHECK)/database.txt
	@mkdir -p $(NETCHECK)/group_crossing
	@if NETLIST_DB=$(NETLIST_DB) SCAN_DESCRIPTION=$(NETCHECK)/group_crossing/scan_chains.txt \
	    DB_EDITS=$(EDITS_group_crossing) $(OPENROAD) scripts/scan_description.tcl \
	    > $(NETCHECK)/group_crossing/scan_description.log 2>&1; then \
	    echo "FAIL scan-description-bad: a flop on the wrong group's clock passed"; exit 1; \
	fi
	@grep -A3 "^tracing" $(NETCHECK)/group_crossing/scan_description.log
	@echo "PASS scan-description-bad: the description failed on a chain that crosses groups"

# scan shift through every chain
netlist-shift: $(NETCHECK)/good/obj/sim $(NETCHECK)/good/scan_chains.txt
	bash scripts/netlist_sim.sh $< shift $(NETCHECK)/good/scan_chains.txt $(NETCHECK)/good/shift.log

netlist-shift-bad: $(NETCHECK)/unstaggered/obj/sim $(NETCHECK)/good/scan_chains.txt \
        $(NETCHECK)/macro_enabled/obj/sim
	@for variant in unstaggered macro_enabled; do \
	    if bash scripts/netlist_sim.sh $(NETCHECK)/$$variant/obj/sim shift $(NETCHECK)/good/scan_chains.txt \
	        $(NETCHECK)/$$variant/shift.log > /dev/null; then \
	        echo "FAIL netlist-shift-bad: the shift simulation passed the $$variant netlist"; exit 1; \
	    fi; \
	    echo "$$variant: $$(tail -1 $(NETCHECK)/$$variant/shift.log)"; \
	done
	@grep -q "mismatches" $(NETCHECK)/unstaggered/shift.log
	@grep -q "A_MEN high" $(NETCHECK)/macro_enabled/shift.log
	@echo "PASS netlist-shift-bad: the shift simulation failed on unstaggered groups and on an enabled macro"

# memory BIST and the fail register
netlist-bist: $(NETCHECK)/good/obj/sim $(NETCHECK)/good/scan_chains.txt
	bash scripts/netlist_sim.sh $< bist $(NETCHECK)/good/scan_chains.txt $(NETCHECK)/good/bist.log

netlist-bist-bad: $(NETCHECK)/stuck_bit/obj/sim $(NETCHECK)/good/scan_chains.txt
	@if bash scripts/netlist_sim.sh $< bist $(NETCHECK)/good/scan_chains.txt $(NETCHECK)/stuck_bit/bist.log \
	    > /dev/null; then \
	    echo "FAIL netlist-bist-bad: BIST passed a macro with a stuck cell"; exit 1; \
	fi
	@tail -1 $(NETCHECK)/stuck_bit/bist.log
	@grep -q "bist_fail 1" $(NETCHECK)/stuck_bit/bist.log
	@echo "PASS netlist-bist-bad: BIST raised bist_fail on a macro with a stuck cell"

# shift activity
netlist-activity: $(NETCHECK)/good/obj/sim $(NETCHECK)/good/scan_chains.txt
	bash scripts/netlist_sim.sh $< activity $(NETCHECK)/good/scan_chains.txt $(NETCHECK)/good/activity.log

netlist-activity-bad: $(NETCHECK)/unstaggered/obj/sim $(NETCHECK)/good/scan_chains.txt
	@if bash scripts/netlist_sim.sh $< activity $(NETCHECK)/good/scan_chains.txt \
	    $(NETCHECK)/unstaggered/activity.log > /dev/null; then \
	    echo "FAIL netlist-activity-bad: the activity check passed unstaggered groups"; exit 1; \
	fi
	@tail -1 $(NETCHECK)/unstaggered/activity.log
	@echo "PASS netlist-activity-bad: the activity check failed on unstaggered groups"

# four-state check in Icarus
netlist-xcheck: $(NETCHECK)/good/fte_top.v $(NETCHECK)/good/srams.v
	bash scripts/netlist_xcheck.sh $(NETCHECK)/good

netlist-xcheck-bad: $(NETCHECK)/phase_unreset/fte_top.v $(NETCHECK)/phase_unreset/srams.v
	@if bash scripts/netlist_xcheck.sh $(NETCHECK)/phase_unreset > /dev/null; then \
	    echo "FAIL netlist-xcheck-bad: the four-state check passed a phase counter without its clear"; exit 1; \
	fi
	@tail -1 $(NETCHECK)/phase_unreset/xcheck.log
	@echo "PASS netlist-xcheck-bad: the four-state check failed on a phase counter without its clear"

# scan load and unload patterns, played one tester cycle a line
PATTERNS     := tests/cases/scan_patterns/load_unload.txt
PATTERN_FLIP := tests/cases/scan_patterns_bad/flip.txt

netlist-patterns: $(NETCHECK)/good/obj/sim $(NETCHECK)/good/scan_chains.txt $(PATTERNS)
	bash scripts/netlist_sim.sh $< patterns $(NETCHECK)/good/scan_chains.txt $(NETCHECK)/good/patterns.log \
	    +patterns=$(PATTERNS)

$(NETCHECK)/patterns_bad/load_unload.txt: $(PATTERNS) $(PATTERN_FLIP) scripts/scan_patterns.py
	@mkdir -p $(@D)
	python3 scripts/scan_patterns.py --patterns $(PATTERNS) --flip $(PATTERN_FLIP) --output $@

# The patterns must fail on exactly the inverted bit, and on unstaggered groups.
netlist-patterns-bad: $(NETCHECK)/good/obj/sim $(NETCHECK)/good/scan_chains.txt \
        $(NETCHECK)/patterns_bad/load_unload.txt $(NETCHECK)/unstaggered/obj/sim
	@if bash scripts/netlist_sim.sh $< patterns $(NETCHECK)/good/scan_chains.txt $(NETCHECK)/patterns_bad/patterns.log \
	    +patterns=$(NETCHECK)/patterns_bad/load_unload.txt > /dev/null; then \
	    echo "FAIL netlist-patterns-bad: the patterns passed with a wrong expected bit"; exit 1; \
	fi
	@read -r _ cycle _ chain < <(grep -v '^#' $(PATTERN_FLIP)); \
	grep "fault at" $(NETCHECK)/patterns_bad/patterns.log; \
	grep -q "^FAIL scan patterns: 1 mismatches" $(NETCHECK)/patterns_bad/patterns.log && \
	grep -q "cycle $$cycle (pass [0-9]*): scan_out\[$$chain\]" $(NETCHECK)/patterns_bad/patterns.log || \
	{ echo "FAIL netlist-patterns-bad: the wrong bit at cycle $$cycle on scan_out[$$chain] was not the one mismatch"; exit 1; }
	@if bash scripts/netlist_sim.sh $(NETCHECK)/unstaggered/obj/sim patterns $(NETCHECK)/good/scan_chains.txt \
	    $(NETCHECK)/unstaggered/patterns.log +patterns=$(PATTERNS) > /dev/null; then \
	    echo "FAIL netlist-patterns-bad: the patterns passed the unstaggered netlist"; exit 1; \
	fi
	@tail -1 $(NETCHECK)/unstaggered/patterns.log
	@echo "PASS netlist-patterns-bad: the patterns failed on the one wrong expected bit and on unstaggered groups"

# Run every check, or every bad case, and count the verdicts.
NETLIST_CHECKS := scan-description netlist-shift netlist-bist netlist-activity netlist-xcheck netlist-patterns

netlist-checks netlist-checks-bad:
	@passed=0; failed=0; \
	for check in $(if $(filter %-bad,$@),$(addsuffix -bad,$(NETLIST_CHECKS)),$(NETLIST_CHECKS)); do \
	    echo "=== $$check"; \
	    if $(MAKE) --no-print-directory $$check NETLIST_DB=$(NETLIST_DB); then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "=== $$check failed"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	if [ $$failed -eq 0 ]; then echo "PASS $@: $$passed of $$passed"; else echo "FAIL $@: $$failed of $$((passed + failed)) failed"; exit 1; fi

# picture of the routed layout for the README
picture: $(BUILD)/final.gds
	klayout -zz -r scripts/gds_picture.py -rd gds=$(BUILD)/final.gds -rd output=runs/routed.png -rd width=1000

# Hand-off views from the final database, in build/handoff. For each
# corner the functional session extracts, and every mode's session
# measures its clocks' mean arrivals. The constraints are written from
# those arrivals. Then each corner and modelled mode gets a timing model
# in three sessions: write_timing_model, the block's own timing at its
# ports, and the fit in the chip stand-in. The corners' sessions run side
# by side, and so do the models' (flow/handoff.sh). The database is not
# rebuilt here: make final first.
HANDOFF             := build/handoff
HANDOFF_CORNERS     := slow typ fast
HANDOFF_MODES       := func bist shift capture
HANDOFF_MODEL_MODES := func shift capture
HANDOFF_VIEWS       := handoff
HANDOFF_FILES       := fte_top.lef \
                       $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),fte_top_$(mode)_$(corner).lib)) \
                       $(foreach mode,$(HANDOFF_MODES),fte_top_$(mode).sdc)
.PHONY: handoff-copy handoff-timing handoff-timing-bad

handoff:
	@test -f $(BUILD)/final.odb || { echo "no $(BUILD)/final.odb: run make final first"; exit 1; }
	@mkdir -p $(HANDOFF)/work $(BUILD)/logs
	LOGS=$(BUILD)/logs HANDOFF=$(HANDOFF) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" \
	    HANDOFF_MODEL_MODES="$(HANDOFF_MODEL_MODES)" OPENROAD="$(OPENROAD)" bash flow/handoff.sh

# Copy the built abstract, timing models and constraints into the
# committed hand-off folder.
handoff-copy:
	@for file in $(HANDOFF_FILES); do \
	    test -f $(HANDOFF)/$$file || { echo "no $(HANDOFF)/$$file: run make handoff first"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_VIEWS)
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(HANDOFF_VIEWS)/

# The integrator's timing at each corner in each modelled mode: the
# block's own session on its layout, then a top of its own around the
# committed hand-off views, against the specification's port budgets
# and the block's figures.
HANDOFF_TIMING = HANDOFF=$(HANDOFF) HANDOFF_VIEWS=$(HANDOFF_VIEWS) $(OPENROAD) scripts/handoff_timing.tcl
HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(corner)_$(mode)))
handoff-timing:
	@mkdir -p $(BUILD)/logs
	@status=0; \
	for session in $(HANDOFF_SESSIONS); do \
	    corner=$${session%%_*}; mode=$${session#*_}; \
	    HANDOFF_SIDE=block HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(HANDOFF_TIMING) 2>&1 \
	        | tee $(BUILD)/logs/handoff_block_$$session.log || exit 1; \
	    HANDOFF_SIDE=integrator HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(HANDOFF_TIMING) 2>&1 \
	        | tee $(BUILD)/logs/handoff_integrator_$$session.log || status=1; \
	done; \
	logs="$(addprefix $(BUILD)/logs/handoff_integrator_,$(addsuffix .log,$(HANDOFF_SESSIONS)))"; \
	grep -h -E "^(PASS|FAIL) handoff-timing" $$logs; \
	if [ $$status -ne 0 ]; then \
	    echo "FAIL handoff-timing: $$(cat $$logs | grep -c -E '^FAIL handoff-timing') of $(words $(HANDOFF_SESSIONS)) sessions failed"; \
	else \
	    echo "PASS handoff-timing: every corner passed in every modelled mode"; \
	fi; \
	exit $$status

# Show that the integrator's session fails on a model with a doctored
# arc, on release 1.0's model, which holds no on-chip variation and only
# the latest clock-to-output, and on an abstract that takes TopMetal2,
# each from tests/cases, in func at the slow corner.
HANDOFF_BAD_CASES := handoff_late_arc:bus_out handoff_release_1_0:bus_in handoff_topmetal2:abstract
handoff-timing-bad:
	@mkdir -p $(BUILD)/logs
	@HANDOFF_SIDE=block HANDOFF_CORNER=slow HANDOFF_MODE=func $(HANDOFF_TIMING) > $(BUILD)/logs/handoff_block_bad.log 2>&1 \
	    || { tail -5 $(BUILD)/logs/handoff_block_bad.log; exit 1; }
	@for case in $(HANDOFF_BAD_CASES); do \
	    name=$${case%%:*}; log=$(BUILD)/logs/handoff_integrator_$$name.log; \
	    echo "=== $$name"; \
	    if HANDOFF_SIDE=integrator HANDOFF_CORNER=slow HANDOFF_MODE=func HANDOFF_EDITS=tests/cases/$$name/edits.tcl \
	        $(HANDOFF_TIMING) > $$log 2>&1; then \
	        echo "FAIL handoff-timing-bad: the integrator's session passed $$name"; exit 1; \
	    fi; \
	    grep -E "^FAIL" $$log; \
	    grep -q "^FAIL slow func $${case##*:}" $$log \
	        || { echo "FAIL handoff-timing-bad: $$name failed for another cause"; exit 1; }; \
	done
	@echo "PASS handoff-timing-bad: the integrator's session failed on the doctored arc, on release 1.0's model and on TopMetal2"

# Everything from a clean checkout to GDS, the sign-off command in both
# power variants and the project's own checks. It takes hours.
SIGNOFF_JOBS ?= 7
signoff:
	THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash scripts/signoff_all.sh

# Integration guide tables, generated from the routed database and the
# sign-off runs. The run names go into the tables, so name the runs that
# made the database and the sign-off reports.
INTEGRATION_DB ?= $(BUILD)/final.odb
LAYOUT_RUN     ?= route-6 (8b5f2f2)
SIGNOFF_RUN    ?= release-1 on route-6's layout (c8c64ee)

.PHONY: pin-table integration-timing integration-power model-tables integration-tables

# pins and supply taps
pin-table:
	@mkdir -p $(BUILD)/logs
	INTEGRATION_DB=$(INTEGRATION_DB) LAYOUT_RUN="$(LAYOUT_RUN)" $(OPENROAD) scripts/pin_table.tcl 2>&1 \
	    | tee $(BUILD)/logs/pin_table.log

# Clock insertion delay at every corner and the bus ports' timing, each
# mode and corner in a session of its own.
INTEGRATION_SESSIONS := func:slow func:typ func:fast shift:slow shift:typ shift:fast
INTEGRATION_REPORTS  := $(BUILD)/reports/integration
INTEGRATION_TIMING   := $(foreach session,$(INTEGRATION_SESSIONS),$(INTEGRATION_REPORTS)/$(subst :,_,$(session)).txt)
integration-timing:
	@mkdir -p $(BUILD)/logs $(INTEGRATION_REPORTS)
	@rm -f $(INTEGRATION_REPORTS)/*.txt
	@for session in $(INTEGRATION_SESSIONS); do \
	    mode=$${session%%:*}; corner=$${session##*:}; \
	    INTEGRATION_DB=$(INTEGRATION_DB) INTEGRATION_MODE=$$mode INTEGRATION_CORNER=$$corner \
	        INTEGRATION_REPORT=$(INTEGRATION_REPORTS)/$${mode}_$$corner.txt \
	        $(OPENROAD) scripts/integration_timing.tcl 2>&1 | tee $(BUILD)/logs/integration_$${mode}_$$corner.log \
	        || exit 1; \
	done
	python3 scripts/integration_tables.py timing --run "$(LAYOUT_RUN)" --database $(INTEGRATION_DB) \
	    --clocks doc/integration/clocks.rst --bus doc/integration/bus.rst $(INTEGRATION_TIMING)

# power and static drop of each mode from the sign-off runs' reports
integration-power:
	python3 scripts/integration_tables.py power --run "$(SIGNOFF_RUN)" --out doc/integration/power.rst \
	    func=$(SIGNOFF_OUT)/fte-func/report.json shift=$(SIGNOFF_OUT)/fte-shift/report.json

# hand-off models against the block, from the logs of make handoff and
# make handoff-timing
model-tables:
	python3 scripts/integration_tables.py models --run "$(LAYOUT_RUN)" --out doc/integration/models.rst \
	    $(wildcard $(BUILD)/logs/handoff_fit_*.log) \
	    $(addprefix $(BUILD)/logs/handoff_integrator_,$(addsuffix .log,$(HANDOFF_SESSIONS)))

integration-tables: pin-table integration-timing integration-power model-tables

.PHONY: hold-endpoints hold-doc drop-maps power-doc

# Worst hold endpoints of every mode at both corners on the final
# database, one session a mode and corner with that corner's SPEF.
HOLD_MODES := func shift capture bist
hold-endpoints:
	@for corner in fast slow; do \
	    for mode in $(HOLD_MODES); do \
	        HOLD_MODE=$$mode HOLD_CORNER=$$corner $(OPENROAD) scripts/hold_endpoints.tcl 2>&1 \
	            | tee $(BUILD)/logs/hold_endpoints_$${mode}_$$corner.log || exit 1; \
	    done; \
	done

# Tables of doc/hold.rst from the endpoint tables, the repair sessions'
# databases and the sign-off run. DOC_RUN names the layout and runs in
# every table, so it has no default: a stale one would label new tables
# with an old run.
HOLD_SESSIONS := 6_2_func:func 6_3_shift:shift 6_4_capture:capture 6_cts:bist 7_1_grt:func $(GRT_SESSIONS) $(ECO_SESSIONS)
hold-doc:
	$(if $(DOC_RUN),,$(error give DOC_RUN="the layout, its sign-off run and its commit"))
	openroad -python -no_splash -exit scripts/hold_tables.py --build $(BUILD) --sessions "$(HOLD_SESSIONS)" \
	    --signoff $(SIGNOFF_OUT)/fte-func/report.json --run "$(DOC_RUN)" 2>&1 | grep -v ORD-0039

# Static drop of both rails in func and shift, fed at the five taps, at
# the sign-off runs' per-instance power and at 1.25 times it, and once at
# the database's own pins, which sign-off feeds, to compare with it.
DROP_MODES := func shift
drop-maps:
	@for mode in $(DROP_MODES); do \
	    DROP_MODE=$$mode DROP_POWER=$(SIGNOFF_OUT)/fte-$$mode/power/instances.tsv \
	        $(OPENROAD) scripts/drop_map.tcl 2>&1 | tee $(BUILD)/logs/drop_map_$$mode.log || exit 1; \
	done
	DROP_MODE=func DROP_POWER=$(SIGNOFF_OUT)/fte-func/power/instances.tsv DROP_FEED=pins DROP_SCALES=1.0 \
	    $(OPENROAD) scripts/drop_map.tcl 2>&1 | tee $(BUILD)/logs/drop_map_func_pins.log

# Tables and pictures of doc/power.rst: current density on the sign-off
# runs' currents and on the five-tap currents at 1.25 times the power,
# the drop tables, and a picture of each rail's drop in each mode. The
# tables show a density over its limit, so a failing check only warns.
ACTIVITY_LOG ?= $(NETCHECK)/good/activity.log
power-doc:
	$(if $(DOC_RUN),,$(error give DOC_RUN="the layout, its sign-off run and its commit"))
	@echo "current density on the sign-off runs' currents"
	@$(DENSITY) $(foreach mode,$(DROP_MODES),--run $(mode)=$(SIGNOFF_OUT)/fte-$(mode)/ir) \
	    > $(BUILD)/logs/power_density.log 2>&1 || echo "density check failed, see $(BUILD)/logs/power_density.log"
	@echo "current density on the five-tap currents at 1.25 times the power"
	@$(DENSITY) --limit-pct 70 $(foreach mode,$(DROP_MODES),--run $(mode)=$(BUILD)/reports/drop/$(mode)_1.25_taps) \
	    > $(BUILD)/logs/power_density_taps.log 2>&1 \
	    || echo "density check failed, see $(BUILD)/logs/power_density_taps.log"
	openroad -python -no_splash -exit scripts/drop_tables.py --build $(BUILD) \
	    $(foreach mode,$(DROP_MODES),--signoff $(mode)=$(SIGNOFF_OUT)/fte-$(mode)) \
	    --density $(BUILD)/logs/power_density.log --density-taps $(BUILD)/logs/power_density_taps.log \
	    --activity $(ACTIVITY_LOG) --run "$(DOC_RUN)" 2>&1 | grep -v ORD-0039
	@for mode in func shift; do \
	    for net in VDD VSS; do \
	        klayout -zz -r scripts/drop_picture.py -rd boxes=$(BUILD)/reports/drop/$${mode}_$${net}_boxes.txt \
	            -rd output=doc/drop_$${mode}_$${net}.png -rd width=800 || exit 1; \
	    done; \
	done
