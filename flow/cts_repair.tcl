# Repair after the clock tree, one mode a session

source flow/load.tcl
source flow/rebuffer_chains.tcl
set mode $::env(REPAIR_MODE)
read_corner_views
read_db $build/$::env(REPAIR_FROM).odb

# Read the mode's constraints with the tree built, so that the port delays
# count from the clock's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_wire_model
set_routing_layers -signal $signal_layers
set_dont_use $repair_dont_use
estimate_parasitics -placement

# Functional mode: a buffer at every port, then slew and load. Ports
# under case analysis get none.
if {$mode eq "func"} {
    buffer_ports -inputs -outputs -buffer_cell $port_buffer
    # The functional mode holds scan_en constant, so repair would leave
    # the group gates' enables alone: release it while repairing.
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    set_case_analysis 0 [get_ports scan_en]
}

# setup at the slow corner; then the rebuffer chains come out, and a
# second pass sizes without buffering, which builds no new chains
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -repair_tns 100
if {[remove_rebuffer_chains] > 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering -repair_tns 100
}

# hold at both corners
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $hold_buffer_percent

# legalize
global_connect
detailed_placement
check_placement -verbose

# figures
estimate_parasitics -placement
set timing $build/reports/$::env(REPAIR_TO)_timing.txt
tee -file $timing -quiet {report_checks -path_delay max -group_path_count 5 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3}
tee -file $timing -append -quiet {report_checks -path_delay min -group_path_count 5 -scenes fast -digits 3}
tee -file $timing -append -quiet {report_checks -path_delay min -group_path_count 5 -scenes slow -digits 3}
tee -file $build/reports/$::env(REPAIR_TO)_electrical.txt -quiet \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_stage $::env(REPAIR_TO) $mode

save_checkpoint $::env(REPAIR_TO)
