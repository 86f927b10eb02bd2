# Floorplan, macros and pins

source flow/load.tcl
read_views
read_verilog $build/synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set grid [expr {[$tech getManufacturingGrid] / double($dbu)}]

# Synthesis left no buffers on purpose; take out any that came with
# port connections, so that repair sizes the nets from scratch.
remove_buffers

# sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[dict exists $scan_flop_growth $name] && ![string match *phase_q* [$inst getName]]} {
        set scan_master [[ord::get_db] findMaster [dict get $scan_flop_growth $name]]
        set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
}
set placement_repair [expr {($cell_area + $scan_growth) * $placement_repair_allowance}]
set cells_expected [expr {$cell_area + $scan_growth + $placement_repair}]

# size the core from the areas
set core_area [expr {($macro_area + $cells_expected) / $target_utilization}]
set core_width [expr {sqrt($core_area * $core_aspect)}]

# Find each macro by its instance and master. Pairs face a shared pin
# channel: the upper one in R0 has its pins at the bottom, the lower one
# in MX at the top.
proc find_macro {name} {
    set inst [[ord::get_db_block] findInst $name.u_macro]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "no macro instance $name.u_macro"
    }
    return $inst
}
proc macro_size {name} {
    set master [[find_macro $name] getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [macro_size u_kdesc0] kd_width kd_height
lassign [macro_size u_tdesc0] td_width td_height
lassign [macro_size u_win0] sw_width sw_height
lassign [macro_size u_kpos] kp_width kp_height
lassign [macro_size u_ttab] tt_width tt_height

# The outer macro rows sit against the north and south edges. Between them
# the west half stacks the descriptor pairs around the hub, which holds
# the track table and the keypoint positions, and the east half is the LK
# region between the window memories.
set outer_row [expr {max($kd_height, $sw_height) + $macro_halo}]
set height_min [expr {2 * ($outer_row + $pin_channel + $td_height) + 4 * $macro_halo \
    + $tt_height + $kp_height + $hub_channel_min}]
set width_min [expr {$west_margin + 2 * $kd_width + $rescue_street + $middle_channel_min \
    + 2 * $sw_width + $window_gap + $east_margin}]
set width_min [expr {max($width_min, $height_min * $core_aspect)}]

puts [format "standard cells       %10.0f um2" $cell_area]
puts [format "scan flops, growth   %10.0f um2" $scan_growth]
puts [format "placement repair     %10.0f um2 (%.0f%% of the scanned cells)" \
    $placement_repair [expr {100 * $placement_repair_allowance}]]
puts [format "macros               %10.0f um2" $macro_area]
puts [format "core at %.0f%%         %10.0f um2, %.1f um wide" \
    [expr {100 * $target_utilization}] $core_area $core_width]
if {$core_width < $width_min} {
    puts [format "The macro arrangement needs a core %.1f um wide: the utilization falls below target." \
        $width_min]
    set core_width $width_min
}

# round to rows and sites
set core_height [expr {$row_height * ceil($core_width / $core_aspect / $row_height)}]
set core_width [expr {$site_width * ceil($core_height * $core_aspect / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts [format "expected utilization %.1f%%" \
    [expr {100 * ($macro_area + $cells_expected) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Tracks on Metal1 to Metal5 follow the cells' grid, not the layer pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# macro columns
set left $core_margin_x
set bottom $core_margin_y
set top [expr {$bottom + $core_height}]
set right [expr {$left + $core_width}]

set west_a [expr {$left + $west_margin}]
set west_b [expr {$west_a + $kd_width + $rescue_street}]
set east_b [expr {$right - $east_margin - $sw_width}]
set east_a [expr {$east_b - $window_gap - $sw_width}]

# macro rows
set north_row [expr {$top - $macro_halo - $kd_height}]
set south_row [expr {$bottom + $macro_halo}]
set td_upper [expr {$north_row - $pin_channel - $td_height}]
set td_lower [expr {$south_row + $kd_height + $pin_channel}]
set tt_y [expr {$td_upper - 2 * $macro_halo - $tt_height}]
set kp_y [expr {$td_lower + $td_height + 2 * $macro_halo}]
puts [format "middle channel %.1f um, hub channel %.1f um, LK region %.1f um tall" \
    [expr {$east_a - $west_b - $kd_width}] [expr {$tt_y - $kp_y - $kp_height}] \
    [expr {$north_row - $south_row - $sw_height}]]

# snap to the rows and sites
proc snap {value pitch origin} {
    return [expr {$origin + $pitch * round(($value - $origin) / $pitch)}]
}

proc place {name x y} {
    global site_width row_height core_margin_x core_margin_y macro_orientation
    set orientation [dict get $macro_orientation $name]
    set x [snap $x $site_width $core_margin_x]
    set y [snap $y $row_height $core_margin_y]
    place_macro -macro_name $name.u_macro -location [list $x $y] -orientation $orientation -exact
    puts [format "%-9s %-34s %-2s at %8.2f %8.2f" $name \
        [[[find_macro $name] getMaster] getName] $orientation $x $y]
}

# north row: slices 0 and 1 and the upper window memories, pins down
place u_kdesc0 $west_a $north_row
place u_kdesc1 $west_b $north_row
place u_win0 $east_a $north_row
place u_win1 $east_b $north_row
place u_tdesc0 $west_a $td_upper
place u_tdesc1 $west_b $td_upper

# south row: slices 2 and 3 and the lower window memories, pins up
place u_kdesc2 $west_a $south_row
place u_kdesc3 $west_b $south_row
place u_win2 $east_a $south_row
place u_win3 $east_b $south_row
place u_tdesc2 $west_a $td_lower
place u_tdesc3 $west_b $td_lower

# Hub: the keypoint positions sit west of the street, where the slices'
# partial counts come through, and the track table east of it, on the
# side of the merger and the LK region. Neither covers the street's ends.
place u_kpos [expr {$west_a + $kd_width - $kp_width}] $kp_y
place u_ttab $west_b $tt_y

# Fix the macros, cut the rows under them and their halos, and block
# global placement from the halos too.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the bus corridor free of rows. A Metal1 rail under or just below a
# corridor line loses every via to TopMetal1, so cells there would have
# no supply.
set corridor [corridor_geometry]
set keepout_bottom [expr {round(([dict get $corridor bottom] - $corridor_keepout) * $dbu)}]
set keepout_top [expr {round(([dict get $corridor top] + $corridor_keepout) * $dbu)}]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $keepout_bottom && [$box yMin] < $keepout_top} {
        odb::dbRow_destroy $row
        incr cut
    }
}
set core [$block getCoreArea]
odb::dbBlockage_create $block [$core xMin] $keepout_bottom [$core xMax] $keepout_top
puts "removed $cut row segments under the bus corridor"

# Bus pins sit on the corridor's signal tracks on Metal5, in the same
# order on both edges.
set tracks [dict get $corridor signal_tracks]
set west_names {}
foreach pattern {bus_in_data bus_in_strb bus_in_valid bus_clk bus_rst_n} {
    foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {
        expr {[string match "$pattern*" [$term getName]] ? [$term getName] : [continue]}
    }]] {
        lappend west_names $bterm
    }
}
set east_names [lmap name [lrange $west_names 0 [expr {$corridor_bits - 1}]] {
    string map {bus_in_ bus_out_} $name
}]
if {[llength $west_names] > [llength $tracks]} {
    error "corridor has [llength $tracks] signal tracks for [llength $west_names] west pins"
}
set pin_length 1.0
foreach name $west_names y [lrange $tracks 0 [expr {[llength $west_names] - 1}]] {
    place_pin -pin_name $name -layer Metal5 -location [list 0 $y] \
        -pin_size [list $pin_length 0.2] -force_to_die_boundary
}
foreach name $east_names y [lrange $tracks 0 [expr {[llength $east_names] - 1}]] {
    place_pin -pin_name $name -layer Metal5 -location [list $die_width $y] \
        -pin_size [list $pin_length 0.2] -force_to_die_boundary
}

# the other pins by edge
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2

save_checkpoint 2_floorplan
