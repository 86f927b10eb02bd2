# Clock tree

source flow/load.tcl
load_checkpoint 5_place
read_sdc $::env(FUNC_SDC)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Build one tree from each clock port through its mux, the group gates and
# the functional gates. Liberty's fanout limit of 8 holds on clock nets
# too, so leaf clusters take at most 8 sinks, and the tree gets no dummy
# loads, which add to a root's fanout. The tree's nets get no non-default
# rule, because repair after the tree can stop on them (ODB-0445).
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_buffer $clock_leaf_buffer \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets

# Split the clock nets whose driver still exceeds the fanout limit. The
# tree builder leaves the root buffer of some small gated trees with 16 or
# 32 loads, so each group of up to eight loads, taken in order across the
# die, gets a buffer of the root's kind at its centre.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    set driver [$net getFirstOutput]
    if {[llength $loads] <= $clock_cluster_size || $driver eq "NULL"} {
        continue
    }
    set master [[[$driver getInst] getMaster] getName]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $clock_cluster_size} {
        set group [lrange $loads $first [expr {$first + $clock_cluster_size - 1}]]
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load x y inst pin
            lappend pins [get_pins [$inst getName]/$pin]
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $group]
        insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $master \
            -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
            -buffer_name clksplit_$split_count -net_name clksplit_net_$split_count
        incr split_count
    }
}
puts "split clock nets over the fanout limit with $split_count buffers"

# legalize the tree buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
global_connect
detailed_placement
check_placement -verbose

# tree figures, at the slow corner with placement parasitics
estimate_parasitics -placement
tee -file $build/reports/cts_tree.txt -quiet {report_cts}
tee -file $build/reports/cts_tree.txt -append -quiet {report_clock_skew -digits 3}
tee -file $build/reports/cts_tree.txt -append -quiet {report_clock_latency -digits 3}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_checkpoint 6_1_cts
