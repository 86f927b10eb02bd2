# Clock tree skew, slew and port-register arrivals

source flow/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_cts"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set skew_limit [expr {[info exists ::env(CHECK_SKEW_LIMIT)] ? $::env(CHECK_SKEW_LIMIT) : $clock_group_skew_limit}]
set spread_limit [expr {[info exists ::env(CHECK_SPREAD_LIMIT)] ? $::env(CHECK_SPREAD_LIMIT) : $clock_group_spread_limit}]
set fresh_route [expr {[info exists ::env(CHECK_GLOBAL_ROUTE)] && $::env(CHECK_GLOBAL_ROUTE) eq "1"}]
set placement [expr {[info exists ::env(CHECK_PLACEMENT)] && $::env(CHECK_PLACEMENT) eq "1"}]
set view [expr {$fresh_route ? "_route" : ($placement ? "_placement" : "")}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) \
    : "$build/reports/clock_tree_${stage}_${mode}_${corner}${view}.txt"}]

puts "reading $stage at the $corner corner in $mode"
read_views $corner
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : "constraints/$mode.sdc"}]
set_wire_model
if {$fresh_route} {
    # Route the stage's database globally as the routing stages do, with
    # their layer adjustments and the clock nets' rules, to judge the
    # tree on the wires that the router lays before detailed routing.
    puts "parasitics from a fresh global route"
    source flow/clock_routing.tcl
    set_clock_routing
    foreach {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100 -allow_congestion
    estimate_parasitics -global_routing
} elseif {$placement} {
    puts "parasitics from the placement estimate"
    estimate_parasitics -placement
} elseif {$stage eq "final"} {
    read_spef $build/[dict get {slow final_slow.spef fast final_fast.spef typ final.spef} $corner]
} elseif {[string match 8_* $stage]} {
    extract_parasitics -ext_model_file $rcx_rules
} elseif {[string match 7_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Collect the clock sinks below a net: flops, latches and macros. The
# trace runs through buffers, inverters, delay cells and clock gates.
proc clock_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]

            # Skip the antenna diodes that global route puts on macro clock
            # pins. They are no clock sinks.
            if {[string match sg13g2_antenna* $master]} {
                continue
            }
            if {[string match sg13g2_*lgcp_* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend queue [[$inst findITerm GCLK] getNet]
                }
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                    || [string match sg13g2_dlygate* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $sinks
}

# Groups by their clock gates, found by name: the four core groups and
# the bus gate.
set groups {}
foreach gate [lsort [lmap inst [$block getInsts] {
        set name [$inst getName]
        expr {[regexp {^u_clock_ctrl\.u_(group\d+|bus)_gate\.u_cell$} $name] ? $name : [continue]}}]] {
    regexp {u_(group\d+|bus)_gate} $gate -> group
    dict set groups $group sinks [clock_sinks [[[$block findInst $gate] findITerm GCLK] getNet]]
}
if {[dict size $groups] == 0} {
    puts "FAIL no group clock gates found"
    exit 1
}

proc stats {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

# Instance of a timing pin. The database escapes the brackets in its
# names and the timer does not.
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {"\\" ""} [$inst getName]] $inst
}
proc pin_instance {pin} {
    return [file dirname [get_full_name $pin]]
}

proc pin_clock {pin} {
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    return [expr {[llength $names] == 1 ? [lindex $names 0] : [join [lsort $names] +]}]
}

# Late arrival at each sink with the derate, rising edge, and the slew
set failures 0
set lines {}
lappend lines [format "%-10s %-9s %-9s %6s %8s %8s %8s %8s %9s" \
    group clock sinks count min mean max skew "max slew"]
set core_means {}
set slew_over 0
set slew_worst 0.0
set slew_count 0
dict for {group info} $groups {
    foreach kind {registers macros} {
        set latencies {}
        set named {}
        set slews {}
        set clocks {}
        foreach sink [dict get $info sinks] {
            set macro [[[$block findInst [file dirname $sink]] getMaster] isBlock]
            if {$macro != ($kind eq "macros")} {
                continue
            }
            set pin [get_pins $sink]
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
                puts "FAIL no clock arrival at $sink"
                incr failures
                continue
            }
            lappend latencies $arrival
            lappend named [list $arrival $sink]
            set slew [get_property $pin slew_max]
            lappend slews $slew
            incr slew_count
            set slew_worst [expr {max($slew_worst, $slew)}]
            if {$slew > $clock_slew_limit} {
                incr slew_over
            }
            dict set clocks [pin_clock $pin] 1
        }
        if {[llength $latencies] == 0} {
            continue
        }
        lassign [stats $latencies] low mean high
        set skew [expr {$high - $low}]
        lappend lines [format "%-10s %-9s %-9s %6d %8.3f %8.3f %8.3f %8.3f %9.3f" \
            $group [join [dict keys $clocks] +] $kind [llength $latencies] $low $mean $high $skew \
            [lindex [stats $slews] 2]]
        if {$kind eq "registers"} {
            if {$skew > $skew_limit} {
                lappend lines [format "FAIL %s register skew %.3f ns over %.3f ns" $group $skew $skew_limit]
                incr failures

                # name the latest and earliest registers, with their places
                set sorted [lsort -real -index 0 $named]
                foreach {end entries} [list latest [lrange [lreverse $sorted] 0 4] earliest [lrange $sorted 0 4]] {
                    foreach entry $entries {
                        lassign $entry arrival sink
                        lassign [[$block findInst [file dirname $sink]] getLocation] x y
                        lappend lines [format "    %-8s %8.3f ns at (%7.1f, %7.1f) um  %s" $end $arrival \
                            [expr {$x / $dbu}] [expr {$y / $dbu}] $sink]
                    }
                }
            }
            if {$group ne "bus"} {
                lappend core_means $mean
            }
        }
    }
}

# spread of the core groups' mean arrivals
if {[llength $core_means] < 2} {
    lappend lines "FAIL fewer than two core groups with registers"
    incr failures
} else {
    lassign [stats $core_means] low mean high
    set spread [expr {$high - $low}]
    set verdict [expr {$spread <= $spread_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    lappend lines [format "%s core group mean arrivals spread %.3f ns (limit %.3f ns)" $verdict $spread $spread_limit]
}
lappend lines [format "register skew limit in a group %.3f ns" $skew_limit]

# Clock-pin slew of registers and macros. The limit holds at the
# typical corner, and the other corners only report it.
set verdict [expr {$corner ne "typ" ? "INFO" : ($slew_over == 0 ? "PASS" : "FAIL")}]
if {$verdict eq "FAIL"} {
    incr failures
}
lappend lines [format "%s clock-pin slew worst %.3f ns, %d of %d sinks over %.3f ns" \
    $verdict $slew_worst $slew_over $slew_count $clock_slew_limit]

# Clock gate outputs: the worst slew, and the gates that drive more than
# one load or a net over the fanout limit
set gate_worst 0.0
set gate_worst_name ""
set gate_unbuffered 0
set gate_count 0
set fanout_over 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
        set output [$inst findITerm GCLK]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set output [$inst findITerm X]
    } else {
        continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    # Antenna diodes are no loads, as sign-off counts fanout.
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr loads
        }
    }
    if {$loads > $clock_cluster_size} {
        incr fanout_over
    }
    if {![string match sg13g2_*lgcp_* $master]} {
        continue
    }
    incr gate_count
    if {$loads != 1} {
        incr gate_unbuffered
    }
    set slew [get_property [get_pins [$inst getName]/GCLK] slew_max]
    if {$slew > $gate_worst} {
        set gate_worst $slew
        set gate_worst_name [$inst getName]
    }
}
lappend lines [format "INFO clock gates %d, %d driving more than one load, worst output slew %.3f ns at %s" \
    $gate_count $gate_unbuffered $gate_worst $gate_worst_name]
set verdict [expr {$fanout_over == 0 ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
    incr failures
}
lappend lines [format "%s %d clock nets over the fanout limit of %d" $verdict $fanout_over $clock_cluster_size]

# Registers on port paths, against the mean arrival of every register of
# their clock, each arrival midway between early and late. Clock gates
# and macros are not counted in the mean.
set register_pins {}
set clock_macros {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $instances [pin_instance $pin]]} {
        continue
    }
    set inst [dict get $instances [pin_instance $pin]]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        foreach clock [get_property $pin clocks] {
            dict set clock_macros [get_name $clock] 1
        }
        continue
    }
    dict set register_pins [pin_instance $pin] $pin
}
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -trace_arcs enabled] {
    set name [pin_instance $pin]
    if {[dict exists $register_pins $name]} {
        dict set port_registers $name 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -trace_arcs enabled] {
    set name [pin_instance $pin]
    if {[dict exists $register_pins $name]} {
        dict set port_registers $name 1
    }
}
set arrivals {}
dict for {name pin} $register_pins {
    set clock [pin_clock $pin]
    if {$clock eq ""} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
        continue
    }
    dict lappend arrivals $clock [list $name [expr {($early + $late) / 2.0}]]
}
lappend lines [format "%-9s %9s %8s %6s %8s %8s %8s %8s" \
    clock registers mean ports earliest latest offset limit]
dict for {clock entries} $arrivals {
    lassign [stats [lmap entry $entries {lindex $entry 1}]] low mean high
    set limit [expr {[dict exists $clock_macros $clock] ? $clock_port_skew_limit_macros : $clock_port_skew_limit}]
    set port_times {}
    set worst_name ""
    set worst 0.0
    set over 0
    foreach entry $entries {
        lassign $entry name time
        if {![dict exists $port_registers $name]} {
            continue
        }
        lappend port_times $time
        set offset [expr {abs($time - $mean)}]
        if {$offset > $worst} {
            set worst $offset
            set worst_name $name
        }
        if {$offset > $limit} {
            incr over
        }
    }
    if {[llength $port_times] == 0} {
        lappend lines [format "%-9s %9d %8.3f %6d  no port registers" $clock [llength $entries] $mean 0]
        continue
    }
    lassign [stats $port_times] port_low port_mean port_high
    lappend lines [format "%-9s %9d %8.3f %6d %8.3f %8.3f %8.3f %8.3f" \
        $clock [llength $entries] $mean [llength $port_times] $port_low $port_high $worst $limit]
    if {$over > 0} {
        lappend lines [format "FAIL %s: %d port registers more than %.3f ns from the mean, worst %s" \
            $clock $over $limit $worst_name]
        incr failures
    } else {
        lappend lines [format "PASS %s port registers within %.3f ns of the mean" $clock $limit]
    }
}

set report [open $report_file w]
puts $report "Clock arrivals in ns at $stage, $mode mode, $corner corner, with derate"
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
puts "wrote $report_file"

if {$failures > 0} {
    puts "clock tree check: $failures failures"
    exit 1
}
puts "clock tree check passed"
