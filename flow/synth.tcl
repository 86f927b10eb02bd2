# Synthesis

yosys -import
source flow/settings.tcl

set build $::env(BUILD)
set top $::env(DESIGN)
set lib $::env(SLOW_LIB)
file mkdir $build/reports

# Cells that mapping must not pick. The clock gate and mux come from the
# wrappers, scan flops and lockup latches from the scan stages, and the
# delay cells from hold repair.
set dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8
    sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# read cells and macros as black boxes
read_liberty -lib $lib
foreach macro_lib $::env(MACRO_SLOW_LIBS) {
    read_liberty -lib $macro_lib
}

# read the design, at the lane count of the make variable if one is given
set parameters {}
if {[info exists ::env(PIXEL_LANES)] && $::env(PIXEL_LANES) ne ""} {
    lappend parameters -G PIXEL_LANES=$::env(PIXEL_LANES)
}
read_slang --keep-hierarchy --ignore-assertions --top $top {*}$parameters {*}$::env(RTL)
hierarchy -check -top $top
setattr -set keep 1 t:RM_*

# Map each top-level unit on its own, so that the cell count can be
# taken per unit.
setattr -mod -set keep_hierarchy 1 "fte_*\$$top.u_*"
setattr -mod -unset keep_hierarchy "fte_*\$$top.u_*.*"
setattr -mod -set keep_hierarchy 1 "fte_booth_mac\$*" "fte_divide_step\$*"

# generic synthesis
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v -run :fine
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v -run fine:check

# name registers after the signals they hold
yosys rename -wire -suffix _reg t:\$_*DFF*_ t:\$_DLATCH*
opt -purge

# map registers
dfflibmap -liberty $lib {*}$dont_use_args
opt

# map logic for delay
set constraints $build/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell sg13g2_buf_4"
puts $stream "set_load 6.0"
close $stream

# Yosys fills in the delay target only in its own scripts, so the
# target goes into a copy of ours.
set delay_ps [expr {round($clock_period_ns * 1000)}]
set mac_delay_ps [expr {round($mac_delay_ns * 1000)}]
set stream [open flow/abc.script]
set script [string map [list "{D}" $delay_ps] [read $stream]]
close $stream
set stream [open $build/abc.script w]
puts -nonewline $stream $script
close $stream

# The LK solver's multiply-accumulate first, on its own and for least
# delay, with its fanout buffered inside the mapper so that its timing
# sees the real loads. Mapped with the rest of its unit, whose worst path
# in the mapper's own model is many times the period, it came out with a
# carry chain of about 30 gates that took 4.3 ns of the solver's 8.3 ns
# path at global route (run grt-3). The divider's two steps the same way:
# mapped with the unit, their compare and subtract came out as two ripple
# chains of about 2 ns each, on the solver's worst path at global route
# (-0.499 ns, run grt-7).
abc -D $mac_delay_ps -liberty $lib {*}$dont_use_args \
    -script flow/abc_mac.script -constr $constraints "fte_booth_mac\$*" "fte_divide_step\$*"
setattr -mod -unset keep_hierarchy "fte_booth_mac\$*" "fte_divide_step\$*"
flatten "fte_lk\$*"

abc -D $delay_ps -liberty $lib {*}$dont_use_args \
    -script $build/abc.script -constr $constraints
setundef -zero
splitnets
opt_clean -purge

# give every constant its own tie cell
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# keep the statistic of the units as mapped
tee -q -o $build/reports/synth_stat_units.txt stat -liberty $lib
set units {}
foreach cell [split [string trim [tee -q -s result.string select -list "$top/t:fte_*"]] "\n"] {
    lappend units [lindex [split $cell "/"] end]
}

# flatten
# Registers keep their unit's instance name as a prefix; the other cells
# get a scopename attribute, which the count below uses.
setattr -mod -unset keep_hierarchy *
flatten -scopename
opt_clean -purge
hierarchy -check -top $top
check -assert -mapped

# sort a statistic's cells into classes
proc cell_classes {statistics} {
    set counts {logic 0 flops 0 buffers 0 ties 0 gates 0 macros 0 area 0.0}
    foreach line [split $statistics "\n"] {
        if {[regexp {Chip area for[^:]*:\s*([0-9.]+)} $line -> area]} {
            dict set counts area $area
            continue
        }
        if {![regexp {^\s+(\d+)\s+\S+\s+((sg13g2|RM)_\S+)$} $line -> count cell]} {
            continue
        }
        switch -glob $cell {
            sg13g2_*df* - sg13g2_dl* { set class flops }
            sg13g2_buf_* { set class buffers }
            sg13g2_tie* { set class ties }
            sg13g2_slgcp_* { set class gates }
            RM_* { set class macros }
            default { set class logic }
        }
        dict set counts $class [expr {[dict get $counts $class] + $count}]
    }
    return $counts
}

# count cells per unit by instance prefix or scope
set report [open $build/reports/synth_units.txt w]
puts $report [format "%-14s %8s %8s %8s %8s %8s %8s %12s" \
    unit logic flops buffers ties "clk gates" macros "area um2"]
set format "%-14s %8d %8d %8d %8d %8d %8d %12.1f"
set rows {}
set outside [list "$top/c:*"]
foreach unit [lsort $units] {
    set selection [list "$top/c:$unit.*" "$top/a:scopename=$unit" %u]
    dict set rows $unit [cell_classes [tee -q -s result.string stat -liberty $lib {*}$selection]]
    lappend outside {*}$selection %d
}
dict set rows (top) [cell_classes [tee -q -s result.string stat -liberty $lib {*}$outside]]

set total {logic 0 flops 0 buffers 0 ties 0 gates 0 macros 0 area 0.0}
dict for {unit counts} $rows {
    puts $report [format $format $unit {*}[dict values $counts]]
    dict for {class value} $counts {
        dict set total $class [expr {[dict get $total $class] + $value}]
    }
}
puts $report [format $format total {*}[dict values $total]]
close $report
puts [read [open $build/reports/synth_units.txt]]

# write the netlist
tee -q -o $build/reports/synth_stat.txt stat -liberty $lib
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
