# Clock nets across memory rows

# Macro boxes with their halo, from the placement blockages that the
# floorplan put round each macro, in dbu. Two boxes that touch side by
# side are merged, because no wire passes between them. A box that is
# not covered by the pair is left apart, since their bounding box would
# take in cells beside the smaller one.
proc macro_boxes {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach blockage [$block getBlockages] {
            set outer [$blockage getBBox]
            if {[$outer xMin] <= [$box xMin] && [$outer yMin] <= [$box yMin]
                    && [$outer xMax] >= [$box xMax] && [$outer yMax] >= [$box yMax]} {
                set found [list [$outer xMin] [$outer yMin] [$outer xMax] [$outer yMax]]
                break
            }
        }
        lappend boxes $found
    }

    set merged 1
    while {$merged} {
        set merged 0
        set result {}
        while {[llength $boxes] > 0} {
            lassign [lindex $boxes 0] x0 y0 x1 y1
            set rest {}
            foreach other [lrange $boxes 1 end] {
                lassign $other u0 v0 u1 v1
                set touching [expr {$u0 <= $x1 && $x0 <= $u1 && $v0 <= $y1 && $y0 <= $v1}]
                set overlap [expr {max(0, min($x1, $u1) - max($x0, $u0)) * double(max(0, min($y1, $v1) - max($y0, $v0)))}]
                set union [expr {($x1 - $x0) * double($y1 - $y0) + ($u1 - $u0) * double($v1 - $v0) - $overlap}]
                set bounding [expr {(max($x1, $u1) - min($x0, $u0)) * double(max($y1, $v1) - min($y0, $v0))}]
                if {$touching && $bounding <= 1.01 * $union} {
                    set x0 [expr {min($x0, $u0)}]
                    set y0 [expr {min($y0, $v0)}]
                    set x1 [expr {max($x1, $u1)}]
                    set y1 [expr {max($y1, $v1)}]
                    set merged 1
                } else {
                    lappend rest $other
                }
            }
            lappend result [list $x0 $y0 $x1 $y1]
            set boxes $rest
        }
        set boxes $result
    }
    return $boxes
}

# Part loads {x y ...} so that no macro box lies between two loads of a
# part. Loads on both sides of a box and within its span, which a wire
# joins only round the box's end, are parted at the box's centre line.
proc macro_sides {loads boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach {across along span_low span_high cut_low cut_high} \
                [list 1 0 $x0 $x1 $y0 $y1 0 1 $y0 $y1 $x0 $x1] {
            set centre [expr {($cut_low + $cut_high) / 2.0}]
            set parts {{} {}}
            set covered {0 0}
            foreach load $loads {
                set side [expr {[lindex $load $across] > $centre}]
                lset parts $side [concat [lindex $parts $side] [list $load]]
                set position [lindex $load $along]
                if {$position >= $span_low && $position <= $span_high} {
                    lset covered $side 1
                }
            }
            if {[lindex $covered 0] && [lindex $covered 1]} {
                return [concat [macro_sides [lindex $parts 0] $boxes] [macro_sides [lindex $parts 1] $boxes]]
            }
        }
    }
    return [list $loads]
}

# Clock nets that clock registers or macros, with their loads as
# {x y inst pin} and the load parts that the macros separate
proc leaf_net_sides {boxes} {
    set block [ord::get_db_block]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set loads {}
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_antenna* $master]} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
            if {![is_tree_cell $master]} {
                incr sinks
            }
        }
        if {$sinks == 0 || [llength $loads] < 2} {
            continue
        }
        set parts [macro_sides $loads $boxes]
        if {[llength $parts] > 1} {
            lappend found [list $net $parts]
        }
    }
    return $found
}
