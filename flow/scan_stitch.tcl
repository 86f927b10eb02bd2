# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set flop_group [scan_flop_groups]

# sort the scan flops into groups, bus stages apart
set members {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $flop_group $name]} {
        error "scan flop $name is clocked by no group gate"
    }
    dict lappend members [dict get $flop_group $name] $inst
}

# Order flops by nearest neighbour, from a start point. Flops are kept in
# square buckets, which are searched ring by ring around the last flop.
proc nearest_order {insts start} {
    set size 40.0
    set buckets {}
    set places {}
    foreach inst $insts {
        lassign [center $inst] x y
        dict set places $inst [list $x $y]
        dict lappend buckets "[expr {int(floor($x / $size))}] [expr {int(floor($y / $size))}]" $inst
    }
    set order {}
    lassign $start x y
    while {[dict size $buckets] > 0} {
        set column [expr {int(floor($x / $size))}]
        set row [expr {int(floor($y / $size))}]
        set best ""
        set best_distance 1e12
        for {set ring 0} {$ring < 1000} {incr ring} {
            if {$best ne "" && ($ring - 1) * $size > $best_distance} {
                break
            }
            set cells {}
            for {set dx -$ring} {$dx <= $ring} {incr dx} {
                lappend cells [list $dx -$ring]
                if {$ring > 0} {
                    lappend cells [list $dx $ring]
                }
            }
            for {set dy [expr {1 - $ring}]} {$dy < $ring} {incr dy} {
                lappend cells [list -$ring $dy] [list $ring $dy]
            }
            foreach cell $cells {
                set key "[expr {$column + [lindex $cell 0]}] [expr {$row + [lindex $cell 1]}]"
                if {![dict exists $buckets $key]} {
                    continue
                }
                foreach inst [dict get $buckets $key] {
                    lassign [dict get $places $inst] px py
                    set distance [expr {abs($px - $x) + abs($py - $y)}]
                    if {$distance < $best_distance} {
                        set best $inst
                        set best_distance $distance
                        set best_key $key
                    }
                }
            }
        }
        set rest [lsearch -all -inline -not -exact [dict get $buckets $best_key] $best]
        if {[llength $rest] == 0} {
            dict unset buckets $best_key
        } else {
            dict set buckets $best_key $rest
        }
        lappend order $best
        lassign [dict get $places $best] x y
    }
    return $order
}

# lowest flop of a list, where a group's order starts
proc lowest {insts} {
    set start {0 1e12}
    foreach inst $insts {
        set place [center $inst]
        if {[lindex $place 1] < [lindex $start 1]} {
            set start $place
        }
    }
    return $start
}

# order each group: bus stages first, then the core flops from there on
set orders {}
for {set group 0} {$group < $scan_groups} {incr group} {
    set core_flops [expr {[dict exists $members [list $group core]] ? [dict get $members [list $group core]] : {}}]
    set bus_flops [expr {[dict exists $members [list $group bus]] ? [dict get $members [list $group bus]] : {}}]
    set order [nearest_order $bus_flops [lowest $bus_flops]]
    set start [expr {[llength $order] > 0 ? [center [lindex $order end]] : [lowest $core_flops]}]
    dict set orders $group [concat $order [nearest_order $core_flops $start]]
}

# get the net on an output pin, making one if it is open
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc new_cell {master_name name near} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

# stitch the chains
set chains_per_group [expr {$scan_chains / $scan_groups}]
set description [open $build/scan_chains.txt w]
puts $description "# Scan chains of the placed design, written by flow/scan_stitch.tcl"
puts $description "# chain scan_in scan_out group phase length lockups, then the flops from scan_in to scan_out"
set summary {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set group [expr {$chain / $chains_per_group}]
    set part [expr {$chain % $chains_per_group}]
    set order [dict get $orders $group]
    set count [llength $order]
    set flops [lrange $order [expr {$part * $count / $chains_per_group}] \
        [expr {($part + 1) * $count / $chains_per_group - 1}]]

    # A chain must not end on a synchronizer's first stage.
    if {[llength $flops] > 1 && [string match *stage1_q* [[lindex $flops end] getName]]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }

    set previous_net [port_net "scan_in\[$chain\]"]
    set previous ""
    set lockups 0
    set wire 0.0
    foreach flop $flops {
        set tree [lindex [dict get $flop_group [$flop getName]] 1]
        if {$previous ne "" && [lindex [dict get $flop_group [$previous getName]] 1] eq "bus" && $tree eq "core"} {
            # A lockup latch holds the bus tree's data while its clock is
            # high, so that the core tree may sample it late.
            set latch [new_cell $lockup_cell scan_lockup_$chain $previous]
            set tie [new_cell $tie_high_cell scan_lockup_${chain}_tie $previous]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set tie_net [odb::dbNet_create $block scan_lockup_${chain}_reset]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            set previous_net [output_net $latch Q]
            incr lockups
        }
        [$flop findITerm SCD] connect $previous_net
        set previous_net [output_net $flop Q]
        if {$previous ne ""} {
            lassign [center $previous] x0 y0
            lassign [center $flop] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set previous $flop
    }

    # The RTL ties scan_out low until the chains exist: replace the tie
    # with a buffer from the chain's last flop.
    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set near [expr {$previous ne "" ? $previous : [lindex [$block getInsts] 0]}]
    set buffer [new_cell $scan_out_buffer scan_out_buffer_$chain $near]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $out_net

    set length [llength $flops]
    puts $description [format "chain %d scan_in\[%d\] scan_out\[%d\] group %d phase %d length %d lockups %d" \
        $chain $chain $chain $group $group $length $lockups]
    foreach flop $flops {
        puts $description "  [$flop getName]"
    }
    lappend summary [list $chain $group $length $lockups $wire]
}
close $description

# supply the new cells by the grid's connection rules
global_connect

# report the chains
set lengths [lmap row $summary {lindex $row 2}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%5s %5s %7s %7s %10s" chain group length lockups "wire um"]
foreach row $summary {
    puts $report [format "%5d %5d %7d %7d %10.0f" {*}$row]
}
puts $report [format "flops %d, chains %d to %d long, spread %.1f%% of the longest" \
    [tcl::mathfunc::round [::tcl::mathop::+ {*}$lengths]] $shortest $longest \
    [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 0}]]
close $report
puts [read [open $build/reports/scan_chains.txt]]
