# Repair, detailed placement and timing

source flow/load.tcl
source flow/rebuffer_chains.tcl
load_checkpoint 5_1_gplace
read_sdc $::env(FUNC_SDC)
set_wire_model
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Split scan_en at its pin into the scan flops' enables and the clock
# control's loads, the group gates' enables among them. Repair otherwise
# hangs the gates' enables at the end of the scan flops' tree, nine
# buffers deep, and capture setup missed by 0.679 ns there on a fresh
# global route (run grt-3).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set enable_pins {}
set control_pins {}
set control_x 0.0
set control_y 0.0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
        lappend enable_pins $pin
        continue
    }
    lappend control_pins $pin
    lassign [$iterm getAvgXY] found x y
    set control_x [expr {$control_x + $x / double($dbu)}]
    set control_y [expr {$control_y + $y / double($dbu)}]
}
set count [llength $control_pins]
insert_buffer -net [get_nets scan_en] -load_pins $control_pins -buffer_cell $scan_enable_buffer \
    -location [list [expr {$control_x / $count}] [expr {$control_y / $count}]] \
    -buffer_name scan_en_control -net_name scan_en_control
set pin_box [[$block findBTerm scan_en] getBBox]
insert_buffer -net [get_nets scan_en] -load_pins $enable_pins -buffer_cell $scan_enable_buffer \
    -location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu) + 20.0}]] \
    -buffer_name scan_en_flops -net_name scan_en_flops
puts "scan_en split: [llength $enable_pins] scan enables, $count clock control loads"

# Buffer high fanout nets and long wires and fix slew and load. The
# functional mode holds scan_en and scan_mode constant, so repair would
# leave their nets alone: release them while repairing.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup at the slow corner. Fanout repair leaves trees of small
# buffers on the decode and control nets, which only timing repair sizes.
repair_timing -setup -skip_pin_swap
remove_rebuffer_chains
global_connect

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner with placement parasitics
estimate_parasitics -placement
set timing $build/reports/place_timing.txt
tee -file $timing -quiet {report_worst_slack -max -digits 3}
tee -file $timing -append -quiet {report_tns -digits 3}
tee -file $timing -append -quiet {report_worst_slack -min -digits 3}
tee -file $timing -append -quiet {report_checks -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3}
tee -file $timing -append -quiet {report_checks -path_delay min -group_path_count 3 -digits 3}
tee -file $build/reports/place_electrical.txt -quiet \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $build/reports/place_area.txt {report_design_area}
report_worst_slack -max -digits 3
report_tns -digits 3

save_checkpoint 5_place
write_def $build/5_place.def
