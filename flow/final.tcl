# Final database, netlist and parasitics

source flow/load.tcl
read_corner_views
read_db $build/8_route.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Write the database and the DEF ahead of extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# Extract with the kit's rules, which hold one nominal corner, and time
# both corners on it.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef

# The extraction does not annotate the timer by itself. Without this, the
# figures below had no wire parasitics and read 7 ns better than sign-off.
read_spef $build/final.spef

# figures with extracted parasitics
set timing $build/reports/final_timing.txt
tee -file $timing -quiet {report_checks -path_delay max -group_path_count 5 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3}
tee -file $timing -append -quiet {report_checks -path_delay min -group_path_count 5 -scenes fast -digits 3}
tee -file $timing -append -quiet {report_checks -path_delay min -group_path_count 5 -scenes slow -digits 3}
tee -file $build/reports/final_electrical.txt -quiet \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
file delete $build/reports/final_summary.txt
report_stage final func
