# Nets extracted in parts before the final database

source flow/load.tcl
read_corner_views
read_db $build/9_eco.odb

# Extract as the final stage does and list each signal net whose resistor
# network leaves a pin apart from the others (flow/spef_parts.py).
set_cut_resistance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/9_eco.spef
set parts [exec python3 flow/spef_parts.py $build/9_eco.spef]
set stream [open $build/reports/9_eco_parts.txt w]
puts -nonewline $stream $parts
close $stream
file delete $build/9_eco.spef
puts "nets extracted in parts on 9_eco: [llength [split [string trim $parts] "\n"]]"
foreach name [split [string trim $parts] "\n"] {
    puts "  $name"
}
