# Flow configuration

DESIGN  := fte_top
BUILD   := build/flow
# The release build's thread count (make THREADS=N overrides it). Run
# repeat-1 records the stages compared at other counts.
THREADS := 14

# tools, from PATH
YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# kit views
KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF   := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF   := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SLOW_LIB   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_LIB    := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACROS     := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_LEFS := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)
MACRO_SLOW_LIBS := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
MACRO_FAST_LIBS := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
MACRO_TYP_LIBS  := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)

# design sources
RTL := $(sort $(wildcard rtl/*.v))

# Constraints by mode. The flow times and repairs with the functional
# mode; the others are read for hold once the tree is built. Until the
# functional constraints exist, a stand-in in the build folder serves.
FUNC_SDC  := $(firstword $(wildcard constraints/func.sdc) $(BUILD)/func_stand_in.sdc)
MODE_SDCS := $(wildcard constraints/shift.sdc constraints/capture.sdc constraints/bist.sdc)
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

export DESIGN BUILD THREADS TECH_LEF CELL_LEF SLOW_LIB FAST_LIB TYP_LIB
export MACRO_LEFS MACRO_SLOW_LIBS MACRO_FAST_LIBS MACRO_TYP_LIBS FUNC_SDC MODE_SDCS
