# Final database, netlist and parasitics

source flow/load.tcl
read_corner_views
read_db $build/9_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Rename each cell that is named like a net. insert_buffer numbers a
# buffer and its new net alike (the scan_en branches of placement), and
# netlist readers reject a cell named like a net (run route-4).
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst rename ${name}_cell
        puts "renamed cell $name to ${name}_cell"
    }
}

# Write the database and the DEF ahead of extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
set digest [lindex [exec md5sum $build/final.def] 0]
exec echo "$digest  final.def" > $build/final.def.md5
puts "saved $build/final.odb, DEF digest $digest"
write_verilog -remove_cells $fill_cells $build/final.v

# Extract with the kit's rules, which hold one nominal corner. The
# extraction takes each cut's resistance from the technology layers.
set_cut_resistance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef

# Scale the capacitance to each corner and annotate that corner from its
# own SPEF, since the extraction does not annotate the timer by itself.
# Each adjust_rc factor applies to the extracted values, not to the last
# scaled ones.
foreach corner {slow fast} {
    set scale [dict get $wire_capacitance_scale $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $build/final_$corner.spef
    read_spef -corner $corner $build/final_$corner.spef
}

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
