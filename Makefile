# Gadulka-FTE implementation

include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn gplace place ci-place check-floorplan \
        check-floorplan-bad early clean-flow check-hold-buffers check-hold-buffers-bad \
        check-current-density check-current-density-bad FORCE

export RTL

all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
gplace: $(BUILD)/5_1_gplace.odb
place: $(BUILD)/5_place.odb

# Each stage also depends on a digest of its inputs' contents, which is
# rewritten only when a file or the list of files changes. A checkout
# that touches files without changing them then reruns nothing.
SETTINGS := flow/config.mk flow/settings.tcl flow/load.tcl
INPUTS_synth     := $(RTL) flow/synth.tcl flow/abc.script $(SETTINGS)
INPUTS_floorplan := flow/floorplan.tcl $(SETTINGS)
INPUTS_scan      := flow/scan_replace.tcl $(SETTINGS)
INPUTS_pdn       := flow/pdn.tcl $(SETTINGS)
INPUTS_gplace    := flow/global_place.tcl flow/scan_stitch.tcl flow/tie_share.tcl $(FUNC_SDC) $(SETTINGS)
INPUTS_place     := flow/detail_place.tcl $(FUNC_SDC) $(SETTINGS)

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
	$(OPENROAD) flow/tie_share.tcl 2>&1 | tee $(BUILD)/logs/5_1_ties.log

$(BUILD)/5_place.odb: $(BUILD)/5_1_gplace.odb $(BUILD)/inputs/place.md5
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/logs/5_2_place.log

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

early: $(BUILD)/5_place.odb
	signoff run signoff/fte.toml --early $(BUILD)/5_place.odb --out $(BUILD)/early

clean-flow:
	rm -rf $(BUILD)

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
