# Clock tree

source flow/load.tcl
source flow/clock_balance.tcl
source flow/clock_sides.tcl
load_checkpoint 5_place
read_sdc $::env(FUNC_SDC)
set_wire_model
set_routing_layers -signal $signal_layers -clock $clock_routing_layers
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Buffer the test clock at its port, as buffer_ports does for the other
# clocks in func. It skips test_clk there, which func holds by case
# analysis.
set core [$block getCoreArea]
set port_box [[lindex [[$block findBTerm test_clk] getBPins] 0] getBBox]
set port_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
set port_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
insert_buffer -net [get_nets test_clk] -buffer_cell $port_buffer -location [list $port_x $port_y] \
    -buffer_name test_clk_port_buffer -net_name test_clk_buffered

# Build one tree from each clock port through its mux, the group gates and
# the functional gates. Liberty's fanout limit of 8 holds on clock nets
# too, so leaf clusters take at most 8 sinks, within a small diameter.
# The tree gets no dummy loads, which add to a root's fanout, and no
# non-default rule, because repair after the tree can stop on them
# (ODB-0445). The routing stages give the clock nets their rule
# (flow/clock_routing.tcl). The builder's own latency balancing
# is left off. It padded the gated trees with chains of root buffers,
# which made the tree a nanosecond longer and still left the short gated
# trees the latest. The branches are balanced below instead.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -tree_buf $clock_tree_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_buffer $clock_leaf_buffer \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets \
    -no_insertion_delay

# Give each side of a memory row its own leaf driver. The macros block
# Metal2 and Metal4, so a leaf net with registers on both sides of a
# memory row runs round the row's end, a detour that the placement
# estimate does not see (run skew-1). The leaf buffer is cloned onto its
# own parent net, which adds no level, and each copy drives one side
# from that side's centre. A clock gate that drives both sides gets a
# leaf buffer on each.
set boxes [macro_boxes]
set side_nets 0
set side_buffers 0
foreach entry [leaf_net_sides $boxes] {
    lassign $entry net parts
    set driver [[$net getFirstOutput] getInst]
    set master [$driver getMaster]
    set centres {}
    foreach part $parts {
        set count [llength $part]
        lappend centres [list [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 0}]] / $count}] \
            [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / $count}]]
    }
    incr side_nets
    puts "[$net getName] across a memory row, loads by side: [lmap part $parts {llength $part}]"

    if {![string match sg13g2_buf_* [$master getName]]} {
        foreach part $parts centre $centres {
            set pins [lmap load $part {get_pins [[lindex $load 2] getName]/[lindex $load 3]}]
            insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $clock_leaf_buffer \
                -location [lmap value $centre {expr {$value / double($dbu)}}] \
                -buffer_name clkside_$side_buffers -net_name clkside_net_$side_buffers
            incr side_buffers
        }
        continue
    }

    # The driver keeps the side nearest it.
    lassign [$driver getLocation] driver_x driver_y
    set distances [lmap centre $centres {
        expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}
    }]
    set nearest [lindex [lsort -real -indices $distances] 0]
    set parent [[$driver findITerm A] getNet]
    for {set index 0} {$index < [llength $parts]} {incr index} {
        set part [lindex $parts $index]
        lassign [lindex $centres $index] x y
        if {$index == $nearest} {
            $driver setLocation [expr {round($x)}] [expr {round($y)}]
            continue
        }
        set clone [odb::dbInst_create $block $master clkside_$side_buffers]
        set side_net [odb::dbNet_create $block clkside_net_$side_buffers]
        $side_net setSigType CLOCK
        [$clone findITerm A] connect $parent
        [$clone findITerm X] connect $side_net
        foreach load $part {
            set iterm [[lindex $load 2] findITerm [lindex $load 3]]
            $iterm disconnect
            $iterm connect $side_net
        }
        $clone setLocation [expr {round($x)}] [expr {round($y)}]
        $clone setPlacementStatus PLACED
        incr side_buffers
    }
}
puts "gave the sides of $side_nets clock nets across a memory row their own drivers with $side_buffers buffers"


# Halve a net's loads across the longer side of their box until each
# part holds at most the fanout limit and spans no more than span (dbu,
# half perimeter).
proc split_parts {loads span} {
    global clock_cluster_size
    set count [llength $loads]
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 || ($count <= $clock_cluster_size && $width + $height <= $span)} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {$count / 2}]
    return [concat [split_parts [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [split_parts [lrange $sorted $half end] $span]]
}

# Split the clock nets over the fanout limit, and the nets that clock
# registers over a wide area. The builder leaves the root buffer of some
# small gated trees with 16 or 32 loads, and leaf nets of small gated
# trees spanning 300 um, which the router laid partly on Metal1 (a clock
# slew near 0.9 ns at global route). Each part of the loads, or a whole
# cluster far from its driver, gets a
# buffer at its centre: of the driver's kind on the tree's upper levels,
# a leaf buffer where it clocks registers.
set split_count 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        continue
    }
    set loads {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
        if {![is_tree_cell [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    set span [expr {$sinks > 0 ? $clock_leaf_span * $dbu : 1e15}]
    set parts [split_parts $loads $span]
    if {[llength $parts] <= 1} {
        # A leaf net can also be long because the builder left its driver
        # at a tap of the tree far from the cluster.
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set count [llength $loads]
        set centre_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / $count}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / $count}]
        if {abs($driver_x - $centre_x) + abs($driver_y - $centre_y) <= $span} {
            continue
        }
    }
    set master [expr {$sinks > 0 ? $clock_leaf_buffer : [[[$driver getInst] getMaster] getName]}]
    foreach part $parts {
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $part {
            lassign $load x y inst pin
            lappend pins [get_pins [$inst getName]/$pin]
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $part]
        insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $master \
            -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
            -buffer_name clksplit_$split_count -net_name clksplit_net_$split_count
        incr split_count
    }
}
puts "split wide clock nets and those over the fanout limit with $split_count buffers"

# Buffer each clock gate's output beside the gate. The builder puts a
# tree's root at the centre of its sinks, so a gate could drive a long
# wire itself (after routing the loader's write gate drove 0.205 pF at a
# 1.29 ns slew). A gate whose one load is a tree buffer within reach
# keeps it.
set gate_buffer_count 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    lassign [$inst getLocation] x y
    if {[llength $loads] == 1} {
        set load [[lindex $loads 0] getInst]
        lassign [$load getLocation] load_x load_y
        set reach [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
        if {[string match sg13g2_buf_* [[$load getMaster] getName]] && $reach <= $clock_gate_reach} {
            continue
        }
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $clock_gate_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkgate_buffer_$gate_buffer_count -net_name clkgate_net_$gate_buffer_count
    incr gate_buffer_count
}
puts "buffered $gate_buffer_count clock gate outputs"

# Repeat long clock wires, the gate buffers' among them.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_max_wire_length

# Balance on a global route of every net, because the clock nets into a
# pin channel run round the end of its macro row. The route is kept up to
# date incrementally while a pass inserts delay cells and legalizes, so
# that the next pass reads a wire at every pin. A new global_route in the
# same session first estimated the nets changed since the last route on
# their old routes, which miss the moved pins, and warned of 35 macro
# pins a pass (EST-0026).
set_propagated_clock [all_clocks]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Legalize the tree first. On global-route parasitics insert_buffer
# legalizes each new cell, and the legalizer stopped the session with a
# floating-point exception in Opendp::pointOffMacro until it had run
# once.
detailed_placement
global_route -allow_congestion
for {set pass 0} {$pass < $clock_balance_passes} {incr pass} {
    estimate_parasitics -global_routing
    global_route -start_incremental -allow_congestion
    set inserted [balance_pass $pass]

    # Legalize before the next pass measures, because the chains are
    # placed on top of their loads and a move lengthens their wires.
    detailed_placement
    global_route -end_incremental -allow_congestion
    if {$inserted == 0} {
        break
    }
}
puts "balanced the clock tree with $delay_count delay cells"

# legalize the tree buffers
estimate_parasitics -placement
global_connect
detailed_placement

# Bring each gate's buffer back beside its gate. The builder can leave a
# gate over a macro's blockage, and legalizing then moved the gate and its
# buffer to opposite sides of a macro row: the bus gate drove 306 um of
# wire to its buffer, and the bus stages were clocked 1.2 ns late in shift
# (run grt-8).
set gate_buffers_moved 0
foreach inst [$block getInsts] {
    if {![string match clkgate_buffer_* [$inst getName]]} {
        continue
    }
    set gate [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    lassign [$gate getLocation] gate_x gate_y
    lassign [$inst getLocation] x y
    if {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu) > $clock_gate_reach} {
        $inst setLocation $gate_x $gate_y
        incr gate_buffers_moved
    }
}
puts "moved $gate_buffers_moved clock gate buffers back beside their gates"
if {$gate_buffers_moved > 0} {
    detailed_placement
}
set farthest 0.0
foreach inst [$block getInsts] {
    if {[string match clkgate_buffer_* [$inst getName]]} {
        set gate [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
        set distance [expr {(abs([lindex [$inst getLocation] 0] - [lindex [$gate getLocation] 0]) \
            + abs([lindex [$inst getLocation] 1] - [lindex [$gate getLocation] 1])) / double($dbu)}]
        set farthest [expr {max($farthest, $distance)}]
    }
}
puts [format "farthest clock gate buffer %.1f um from its gate" $farthest]
check_placement -verbose
puts "clock nets with loads on both sides of a memory row: [llength [leaf_net_sides $boxes]]"

# tree figures, at the slow corner with placement parasitics
estimate_parasitics -placement
tee -file $build/reports/cts_tree.txt -quiet {report_cts}
tee -file $build/reports/cts_tree.txt -append -quiet {report_clock_skew -digits 3}
tee -file $build/reports/cts_tree.txt -append -quiet {report_clock_latency -digits 3}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_checkpoint 6_1_cts
