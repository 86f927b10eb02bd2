# Gadulka-FTE implementation

include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn gplace place cts grt route final eco ci-place \
        check-floorplan check-floorplan-bad check-clock-tree check-clock-tree-bad early \
        clean-flow FORCE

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
final: $(BUILD)/final.odb $(BUILD)/final.gds

# Each stage also depends on a digest of its inputs' contents, which is
# rewritten only when a file or the list of files changes. A checkout
# that touches files without changing them then reruns nothing.
SETTINGS := flow/config.mk flow/settings.tcl flow/load.tcl
INPUTS_synth     := $(RTL) flow/synth.tcl flow/abc.script $(SETTINGS)
INPUTS_floorplan := flow/floorplan.tcl $(SETTINGS)
INPUTS_scan      := flow/scan_replace.tcl $(SETTINGS)
INPUTS_pdn       := flow/pdn.tcl $(SETTINGS)
INPUTS_gplace    := flow/global_place.tcl flow/scan_stitch.tcl $(FUNC_SDC) $(SETTINGS)
INPUTS_place     := flow/detail_place.tcl $(FUNC_SDC) $(SETTINGS)
INPUTS_cts       := flow/cts.tcl flow/cts_repair.tcl $(CONSTRAINTS) $(SETTINGS)
INPUTS_grt       := flow/global_route.tcl $(FUNC_SDC) $(SETTINGS)
INPUTS_route     := flow/detail_route.tcl $(SETTINGS)
INPUTS_final     := flow/final.tcl flow/stream_gds.py $(SETTINGS)

$(BUILD)/inputs/%.md5: FORCE
	@mkdir -p $(@D) $(BUILD)/logs $(BUILD)/reports
	@{ echo "$(INPUTS_$*)"; md5sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

# stages
$(BUILD)/synth.v: $(BUILD)/inputs/synth.md5
	$(YOSYS) -c flow/synth.tcl -q -l $(BUILD)/logs/1_synth.log

$(BUILD)/2_floorplan.odb: $(BUILD)/synth.v $(BUILD)/inputs/floorplan.md5
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb $(BUILD)/inputs/scan.md5
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(BUILD)/logs/3_scan.log

$(BUILD)/4_pdn.odb: $(BUILD)/3_scan.odb $(BUILD)/inputs/pdn.md5
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/4_pdn.log

$(BUILD)/5_1_gplace.odb: $(BUILD)/4_pdn.odb $(BUILD)/inputs/gplace.md5
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/5_1_gplace.log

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

$(BUILD)/7_grt.odb: $(BUILD)/6_cts.odb $(BUILD)/inputs/grt.md5
	@rm -f $(BUILD)/reports/7_grt*_summary.txt
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/logs/7_grt.log

$(BUILD)/8_route.odb: $(BUILD)/7_grt.odb $(BUILD)/inputs/route.md5
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/logs/8_route.log

# final database, DEF, netlist and parasitics, then the GDS from the DEF
$(BUILD)/final.odb: $(BUILD)/8_route.odb $(BUILD)/inputs/final.md5
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/logs/9_final.log

$(BUILD)/final.gds: $(BUILD)/final.odb
	$(PYTHON_EXE) flow/stream_gds.py 2>&1 | tee $(BUILD)/logs/9_gds.log

# checks run in CI
ci-place: $(BUILD)/5_1_gplace.odb
	@for sdc in $(FUNC_SDC) $(MODE_SDCS); do \
	    CHECK_SDC=$$sdc $(OPENROAD) flow/ci_place.tcl 2>&1 | tee $(BUILD)/logs/ci_place_$$(basename $$sdc .sdc).log \
	        || exit 1; \
	done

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

check-clock-tree: $(BUILD)/6_cts.odb
	for corner in slow fast; do \
	    CHECK_CORNER=$$corner $(OPENROAD) scripts/clock_tree_report.tcl 2>&1 \
	        | tee $(BUILD)/logs/check_clock_tree_$$corner.log || exit 1; \
	done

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

early: $(BUILD)/5_place.odb
	signoff run signoff/fte.toml --early $(BUILD)/5_place.odb --out $(BUILD)/early

clean-flow:
	rm -rf $(BUILD)
