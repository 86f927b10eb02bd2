# Global placement and scan stitching

source flow/load.tcl
load_checkpoint 4_pdn
read_sdc $::env(FUNC_SDC)
set_wire_model
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Put the bus stages' registers in the margin rows by their pins: the
# first stage by the west edge, the second by the east edge, each filled
# outwards from the corridor, and hold them there while the rest is
# placed. Left to the placer they spread along the corridor, because
# every register sits on a straight line between its two pins.
set corridor [corridor_geometry]
set band_bottom [expr {round(([dict get $corridor bottom] - $corridor_keepout) * $dbu)}]
set band_top [expr {round(([dict get $corridor top] + $corridor_keepout) * $dbu)}]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set bus_stages [list \
    first [$core xMin] [expr {[[[$block findInst u_kdesc0.u_macro] getBBox] xMin] - $halo}] \
    second [expr {[[[$block findInst u_win1.u_macro] getBBox] xMax] + $halo}] [$core xMax]]
set held {}
foreach {stage left right} $bus_stages {
    # Sort by name: a sort of the handles would follow their addresses,
    # which change from run to run.
    set names [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[string match "u_bus_stage.${stage}_*" [$inst getName]] && [is_scan_flop $inst] ? [$inst getName] : [continue]}
    }]]
    set flops [lmap name $names {$block findInst $name}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $left && [$box xMax] >= $right} {
            set distance [expr {[$box yMin] >= $band_top ? [$box yMin] - $band_top : $band_bottom - [$box yMax]}]
            lappend rows [list $distance [$box yMin] [$row getOrient]]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    set site [expr {round($site_width * $dbu)}]
    set index 0
    foreach row $rows {
        lassign $row distance y orientation
        set x [expr {$left + ($site - ($left - [$core xMin]) % $site) % $site}]
        while {$index < [llength $flops]} {
            set inst [lindex $flops $index]
            set width [[$inst getMaster] getWidth]
            if {$x + $width > $right} {
                break
            }
            $inst setOrient $orientation
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend held $inst
            set x [expr {$x + $width}]
            incr index
        }
    }
    if {$index < [llength $flops]} {
        error "the $stage bus stage has [llength $flops] registers, the margin rows hold $index"
    }
    puts "bus stage $stage: $index registers placed in the margin"
}

# Timing-driven as well as routability-driven. The placer then buffers
# the long nets itself, keeps those buffers, and weights the critical
# nets, which left -0.10 ns at placement instead of -1.65 ns (run
# floorplan-1).
set placement_options [list -density $place_density -routability_driven -timing_driven]

# place cells, then the pins by the cells, then cells again
global_placement -skip_io {*}$placement_options
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2
global_placement {*}$placement_options

foreach inst $held {
    $inst setPlacementStatus PLACED
}

source flow/scan_stitch.tcl

# put the scan pins next to their chains' ends
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2

save_checkpoint 5_1_gplace
