# Global route of the placed design
#
# Run as: openroad -exit scripts/place_congestion.tcl. Writes the overflow
# report, the setup slack on the routes and a tile map of routing use.

source flow/load.tcl
load_checkpoint [expr {[info exists ::env(CONGESTION_DB)] ? $::env(CONGESTION_DB) : "5_place"}]
read_sdc $::env(FUNC_SDC)
set_wire_model

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# route with the global route stage's layers and adjustments
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $build/reports/place_congestion.txt -quiet [list global_route -allow_congestion -congestion_iterations 50 \
    -congestion_report_file $build/reports/place_congestion.rpt -verbose]
puts [exec grep -E "^(Layer|Metal|Total)|GRT-0018" $build/reports/place_congestion.txt]

# setup on the global routes, before any repair
estimate_parasitics -global_routing
set timing $build/reports/place_congestion_timing.txt
tee -file $timing -quiet {report_worst_slack -max -digits 3}
tee -file $timing -append -quiet {report_tns -digits 3}
tee -file $timing -append -quiet {report_check_types -max_slew -max_capacitance -violators}

# Route use a tile: wire length in the tile over the tracks that pass it,
# for each direction, with the adjustments and the macros' blocked layers
# taken off. The larger direction is written.
set tile [expr {round(30.0 * $dbu)}]
set core [$block getCoreArea]
set columns [expr {([$core xMax] - [$core xMin] + $tile - 1) / $tile}]
set rows [expr {([$core yMax] - [$core yMin] + $tile - 1) / $tile}]
set x0 [$core xMin]
set y0 [$core yMin]
array set used {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
        set box [$guide getBox]
        set gx0 [$box xMin]
        set gy0 [$box yMin]
        set gx1 [$box xMax]
        set gy1 [$box yMax]
        # a guide is one gcell across, so its length runs the other way
        set across [expr {$direction eq "h" ? $gy1 - $gy0 : $gx1 - $gx0}]
        if {$across <= 0} {
            continue
        }
        for {set column [expr {max(0, ($gx0 - $x0) / $tile)}]} \
                {$column <= min($columns - 1, ($gx1 - $x0 - 1) / $tile)} {incr column} {
            set tx0 [expr {$x0 + $column * $tile}]
            set ox [expr {min($gx1, $tx0 + $tile) - max($gx0, $tx0)}]
            for {set row [expr {max(0, ($gy0 - $y0) / $tile)}]} \
                    {$row <= min($rows - 1, ($gy1 - $y0 - 1) / $tile)} {incr row} {
                set ty0 [expr {$y0 + $row * $tile}]
                set oy [expr {min($gy1, $ty0 + $tile) - max($gy0, $ty0)}]
                if {$ox <= 0 || $oy <= 0} {
                    continue
                }
                set key "$column,$row,$direction"
                set length [expr {double($ox) * $oy / $across}]
                if {[info exists used($key)]} {
                    set used($key) [expr {$used($key) + $length}]
                } else {
                    set used($key) $length
                }
            }
        }
    }
}

# signal layers by name, from the range in the settings
lassign [split $signal_layers -] first_layer last_layer
set signal_layer_names {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    if {[$layer getName] eq $first_layer || [llength $signal_layer_names] > 0} {
        lappend signal_layer_names [$layer getName]
    }
    if {[$layer getName] eq $last_layer} {
        break
    }
}

# tracks a tile offers in each direction
set capacity_free {h 0.0 v 0.0}
set capacity_macro {h 0.0 v 0.0}
foreach layer_name $signal_layer_names {
    set layer [$tech findLayer $layer_name]
    set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
    set adjustment [expr {[dict exists $routing_adjustments $layer_name] ? [dict get $routing_adjustments $layer_name] : 0.0}]
    set pitch [expr {$direction eq "h" ? $track_pitch_y : $track_pitch_x}]
    set tracks [expr {30.0 / $pitch * (1.0 - $adjustment)}]
    if {$layer_name eq "Metal1"} {
        continue
    }
    dict set capacity_free $direction [expr {[dict get $capacity_free $direction] + $tracks}]
    if {$layer_name eq $strap_layer} {
        dict set capacity_macro $direction [expr {[dict get $capacity_macro $direction] + $tracks}]
    }
}
set macro_boxes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
}]

set out [open $build/reports/place_congestion_tiles.txt w]
set hot 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set tx0 [expr {$x0 + $column * $tile}]
        set ty0 [expr {$y0 + $row * $tile}]
        set cx [expr {$tx0 + $tile / 2}]
        set cy [expr {$ty0 + $tile / 2}]
        set capacity $capacity_free
        foreach box $macro_boxes {
            if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} {
                set capacity $capacity_macro
            }
        }
        set worst 0.0
        foreach direction {h v} {
            set key "$column,$row,$direction"
            if {![info exists used($key)] || [dict get $capacity $direction] <= 0} {
                continue
            }
            set share [expr {$used($key) / double($dbu) / [dict get $capacity $direction] / 30.0}]
            set worst [expr {max($worst, $share)}]
        }
        if {$worst >= 0.5} {
            incr hot
            puts $out [format "%.3f %.2f %.2f %.2f %.2f" $worst \
                [expr {$tx0 / double($dbu)}] [expr {$ty0 / double($dbu)}] \
                [expr {($tx0 + $tile) / double($dbu)}] [expr {($ty0 + $tile) / double($dbu)}]]
        }
    }
}
close $out
puts "$hot tiles of 30 um at half their tracks or more, in $build/reports/place_congestion_tiles.txt"
report_worst_slack -max -digits 3
report_tns -digits 3
