# Drivers, loads and limits

# propagate every clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# drive every input, clocks too, from a pad-side buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# load every output
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# fanout and slew
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]
