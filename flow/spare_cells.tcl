# Spare cells

source flow/load.tcl
load_checkpoint 5_1_gplace

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# A spare site holds enough for a small change: a register with a load
# enable (flop and mux), a two-level decode (NAND, NOR and inverters) and
# a buffer of each strength to mend a slew or split a load. Each entry is
# kind, cell, count at a site, and the inputs with the level they are
# tied to.
set spare_kinds {
    flop  sg13g2_dfrbp_1 1 {D 0 RESET_B 1}
    mux   sg13g2_mux2_1  1 {A0 0 A1 0 S 0}
    nand  sg13g2_nand2_1 2 {A 0 B 0}
    nor   sg13g2_nor2_1  2 {A 0 B 0}
    inv   sg13g2_inv_1   2 {A 0}
    buf2  sg13g2_buf_2   1 {A 0}
    buf4  sg13g2_buf_4   1 {A 0}
}
set tie_cells {0 {sg13g2_tielo L_LO} 1 {sg13g2_tiehi L_HI}}

# Sites lie on a regular grid over the core, one in each grid square
# whose rows the standard cells fill to at least the density after
# global placement. Squares with rows on less than the minimum share of
# their area are left out. A pitch of 180 um gives 50 sites, 500 spares
# or about 1% of the synthesized cells.
set spare_pitch 180.0
set spare_density 0.30
set spare_min_rows 0.15
set columns [expr {max(1, round([microns [$core dx]] / $spare_pitch))}]
set lines [expr {max(1, round([microns [$core dy]] / $spare_pitch))}]
set square_x [expr {[$core dx] / double($columns)}]
set square_y [expr {[$core dy] / double($lines)}]
puts [format "spare grid: %d x %d squares of %.1f x %.1f um" $columns $lines \
    [microns $square_x] [microns $square_y]]

proc square_of {x y} {
    global core square_x square_y columns lines
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $square_x)))}]
    set line [expr {min($lines - 1, max(0, int(($y - [$core yMin]) / $square_y)))}]
    return [list $column $line]
}

# sum the cell area and the core flops' groups in each square
set cell_area {}
set group_count {}
set flop_group [scan_flop_groups]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set square [square_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict incr cell_area $square [expr {[$master getWidth] * [$master getHeight]}]
    set name [$inst getName]
    if {[dict exists $flop_group $name] && [lindex [dict get $flop_group $name] 1] eq "core"} {
        dict incr group_count [list {*}$square [lindex [dict get $flop_group $name] 0]]
    }
}

# sum the row area in each square, keeping the rows for the sites
set row_area {}
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set column 0} {$column < $columns} {incr column} {
        set left [expr {[$core xMin] + $column * $square_x}]
        set right [expr {$left + $square_x}]
        set width [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
        if {$width <= 0} {
            continue
        }
        set line [lindex [square_of [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]] 1]
        dict incr row_area [list $column $line] [expr {round($width) * [$box dy]}]
    }
}

# The site is the square's centre, or the nearest point on a row of the
# square where the centre lies on a macro or its halo.
proc site_point {column line} {
    global core square_x square_y row_boxes
    set x [expr {round([$core xMin] + ($column + 0.5) * $square_x)}]
    set y [expr {round([$core yMin] + ($line + 0.5) * $square_y)}]
    set left [expr {[$core xMin] + $column * $square_x}]
    set bottom [expr {[$core yMin] + $line * $square_y}]
    set best ""
    set best_distance 1e18
    foreach box $row_boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 <= $left || $x0 >= $left + $square_x || $y1 <= $bottom || $y0 >= $bottom + $square_y} {
            continue
        }
        set px [expr {min(max($x, max($x0, $left)), min($x1, $left + $square_x))}]
        set py [expr {min(max($y, $y0), $y1)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best [list $px $y0]
            set best_distance $distance
        }
    }
    return $best
}

# Choose the sites, printing each square's density and row share in
# percent, north row last, with the sites marked.
set sites {}
set square_area [expr {$square_x * $square_y}]
for {set line 0} {$line < $lines} {incr line} {
    set map ""
    for {set column 0} {$column < $columns} {incr column} {
        set square [list $column $line]
        set rows [expr {[dict exists $row_area $square] ? [dict get $row_area $square] : 0}]
        set cells [expr {[dict exists $cell_area $square] ? [dict get $cell_area $square] : 0}]
        set density [expr {$rows > 0 ? $cells / double($rows) : 0.0}]
        if {$rows >= $spare_min_rows * $square_area && $density >= $spare_density} {
            lappend sites $square
            append map [format " %3.0f/%-3.0f*" [expr {100 * $density}] [expr {100.0 * $rows / $square_area}]]
        } else {
            append map [format " %3.0f/%-3.0f " [expr {100 * $density}] [expr {100.0 * $rows / $square_area}]]
        }
    }
    puts "squares line $line:$map"
}
puts "[llength $sites] spare sites, marked *"

# The flop takes the group that clocks most of the square's core flops,
# on its group gate's output, which drives all of the group's registers
# until the tree is built.
proc site_group {square} {
    global group_count scan_groups
    set best 0
    set best_count -1
    for {set group 0} {$group < $scan_groups} {incr group} {
        set key [list {*}$square $group]
        set count [expr {[dict exists $group_count $key] ? [dict get $group_count $key] : 0}]
        if {$count > $best_count} {
            set best $group
            set best_count $count
        }
    }
    return $best
}

proc tie_input {inst pin level} {
    global block db tie_cells
    lassign [dict get $tie_cells $level] master output
    set name "[$inst getName]_tie_$pin"
    set tie [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    [$tie findITerm $output] connect $net
    [$inst findITerm $pin] connect $net
    return $tie
}

# Create each site's cells in a line on its row, their ties on the row
# above. Detailed placement legalizes both.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set numbers {}
set created {}
set tie_count 0
foreach square $sites {
    lassign [site_point {*}$square] x y
    set group [site_group $square]
    set clock [[[$block findInst u_clock_ctrl.u_group${group}_gate.u_cell] findITerm GCLK] getNet]
    set cells {}
    foreach {kind master count inputs} $spare_kinds {
        for {set i 0} {$i < $count} {incr i} {
            set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
            dict set numbers $kind [expr {$number + 1}]
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${kind}_$number]
            lappend cells [list $inst $inputs]
            dict lappend created $kind $inst
        }
    }
    set width [tcl::mathop::+ {*}[lmap cell $cells {[[lindex $cell 0] getMaster] getWidth}]]
    set cell_x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
    set tie_x $cell_x
    foreach cell $cells {
        lassign $cell inst inputs
        $inst setLocation $cell_x $y
        $inst setPlacementStatus PLACED
        set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
        dict for {pin level} $inputs {
            set tie [tie_input $inst $pin $level]
            $tie setLocation [expr {min($tie_x, [$core xMax] - [[$tie getMaster] getWidth])}] \
                [expr {min($y + $row_height, [$core yMax] - $row_height)}]
            $tie setPlacementStatus PLACED
            set tie_x [expr {$tie_x + [[$tie getMaster] getWidth]}]
            incr tie_count
        }
        if {[string match *dfrbp* [[$inst getMaster] getName]]} {
            [$inst findITerm CLK] connect $clock
        }
    }
    puts [format "site %d %d at %.1f %.1f um, flop on group %d" {*}$square [microns $x] [microns $y] $group]
}

# Supply the spares before they are held, because global_connect skips
# a dont_touch cell (ODB-0383).
global_connect

# Keep repair from sizing or removing the spare gates. The flops stay
# free, because the tree builder stops on a held clock pin (ODB-0370).
set spare_count 0
dict for {kind insts} $created {
    foreach inst $insts {
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
        incr spare_count
    }
    puts [format "spare %-6s %-16s %4d" $kind [[[lindex $insts 0] getMaster] getName] [llength $insts]]
}

# report the area that the spares add
set standard_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set standard_area [expr {$standard_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set report [open $build/reports/spare_cells.txt w]
puts $report [format "spare cells %d and ties %d at %d sites, %.0f um2" $spare_count $tie_count [llength $sites] $spare_area]
puts $report [format "utilization at global placement %.2f%% without the spares, %.2f%% with them" \
    [expr {100 * ($standard_area - $spare_area + $macro_area) / $core_area}] \
    [expr {100 * ($standard_area + $macro_area) / $core_area}]]
close $report
puts [read [open $build/reports/spare_cells.txt]]

save_checkpoint 5_1_gplace
