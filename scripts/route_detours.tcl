# Nets that a global route takes far round

source flow/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_cts"}]
set count [expr {[info exists ::env(CHECK_COUNT)] ? $::env(CHECK_COUNT) : 40}]
set report_file $build/reports/route_detours_$stage.txt

puts "reading $stage"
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

# compare each net's guides with the bounding box of its pins
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set gcell [expr {7.2}]
set rows {}
set totals {CLOCK {0 0} SIGNAL {0 0}}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {[$box xMin] / $dbu}]
        lappend ys [expr {[$box yMin] / $dbu}]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length 0.0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set side [expr {max([$box dx], [$box dy]) / $dbu}]
        set length [expr {$length + $side - $gcell}]
    }
    lassign [dict get $totals $type] nets detoured
    incr nets
    if {$length > 2.0 * $span + 100.0} {
        incr detoured
        lappend rows [list [expr {$length - $span}] $length $span $type [llength $xs] [$net getName]]
    }
    dict set totals $type [list $nets $detoured]
}

# report
set report [open $report_file w]
foreach type {CLOCK SIGNAL} {
    lassign [dict get $totals $type] nets detoured
    set line [format "%-6s nets %6d, routed over twice their pins' bounding box plus 100 um: %d" $type $nets $detoured]
    puts $line
    puts $report $line
}
puts $report [format "%8s %8s %8s  %-6s %4s  %s" excess route box type pins net]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]] {
    puts $report [format "%8.0f %8.0f %8.0f  %-6s %4d  %s" {*}$row]
}
close $report
puts "wrote $report_file"
