# Latest and earliest register clock arrivals on a fresh global route

source flow/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_cts"}]
set count [expr {[info exists ::env(CHECK_COUNT)] ? $::env(CHECK_COUNT) : 8}]
set report_file $build/reports/clock_arrivals_$stage.txt

puts "reading $stage at the slow corner in func"
read_views slow
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_wire_model

# route as the routing stage does
source flow/clock_routing.tcl
set_clock_routing
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing

# arrival at every flop's clock pin, late and rising
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set arrivals {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*df* $master]} {
        continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        continue
    }
    lappend arrivals [list $arrival [$inst getName]]
}
set arrivals [lsort -real -index 0 $arrivals]

# clock path of a register, from its pin back to the port
proc clock_path {name} {
    global block dbu
    set iterm [[$block findInst $name] findITerm CLK]
    set lines {}
    while {[$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            lappend lines "  port [$net getName]"
            break
        }
        set cell [$driver getInst]
        set pin [get_pins [$cell getName]/[[$driver getMTerm] getName]]
        set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [$cell getLocation] x y
        lassign [[$iterm getInst] getLocation] load_x load_y
        lappend lines [format "  %-48s %-20s %7.3f ns, wire %6.3f ns over %5.0f um" [$cell getName] \
            [[$cell getMaster] getName] [get_property $pin arrival_max_rise] \
            [expr {[get_property $load arrival_max_rise] - [get_property $pin arrival_max_rise]}] \
            [expr {(abs($x - $load_x) + abs($y - $load_y)) / $dbu}]]
        set input [expr {[string match *lgcp* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$cell findITerm $input]
        if {$iterm eq "NULL"} {
            break
        }
    }
    return $lines
}

# report
set report [open $report_file w]
set values [lmap item $arrivals {lindex $item 0}]
set total [llength $values]
set line [format "registers %d, arrival min %.3f, median %.3f, 99th percentile %.3f, max %.3f ns" $total \
    [lindex $values 0] [lindex $values [expr {$total / 2}]] [lindex $values [expr {int(0.99 * $total)}]] \
    [lindex $values end]]
puts $line
puts $report $line
foreach {label items} [list latest [lrange $arrivals end-[expr {$count - 1}] end] earliest [lrange $arrivals 0 2]] {
    foreach item $items {
        puts $report [format "%s %.3f ns %s" $label {*}$item]
        foreach path_line [clock_path [lindex $item 1]] {
            puts $report $path_line
        }
    }
}
close $report
puts "wrote $report_file"
