# Tie cell sharing

source flow/load.tcl
load_checkpoint 5_1_gplace

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Synthesis gives every constant pin its own tie cell. After global
# placement the pins of each tie kind are gathered into groups of at most
# the Liberty fanout limit within a small box, and each group keeps one
# tie. Only constant nets merge, so the netlist stays equivalent.
set tie_outputs {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set tie_fanout 8
set tie_span 60.0

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# collect the pins that each tie kind drives
set pins {}
set ties {}
set ties_before 0
set left_alone 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $tie_outputs $master]} {
        continue
    }
    incr ties_before
    set output [$inst findITerm [dict get $tie_outputs $master]]
    set net [$output getNet]

    # A tie on a port keeps its own net.
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        incr left_alone
        continue
    }
    dict lappend ties $master $inst
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        dict lappend pins $master [list [microns $x] [microns $y] $iterm $inst]
    }
}
puts "tie cells $ties_before, [expr {$ties_before - $left_alone}] of them on cell pins only"

# Gather pins into groups greedily. A group starts at the westmost free
# pin and takes the nearest free pins while its box stays within the span.
proc group_pins {pins} {
    global tie_fanout tie_span

    # bucket the pins in squares of half the span
    set size [expr {$tie_span / 2.0}]
    set buckets {}
    set seeds {}
    set index 0
    foreach pin $pins {
        lassign $pin x y
        dict lappend buckets [list [expr {int(floor($x / $size))}] [expr {int(floor($y / $size))}]] $index
        lappend seeds [list $x $index]
        incr index
    }

    set used {}
    set groups {}
    foreach seed [lsort -real -index 0 $seeds] {
        set first [lindex $seed 1]
        if {[dict exists $used $first]} {
            continue
        }
        dict set used $first 1
        lassign [lindex $pins $first] x0 y0

        # free pins within the span, nearest first
        set column [expr {int(floor($x0 / $size))}]
        set row [expr {int(floor($y0 / $size))}]
        set candidates {}
        for {set dx -2} {$dx <= 2} {incr dx} {
            for {set dy -2} {$dy <= 2} {incr dy} {
                set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                if {![dict exists $buckets $key]} {
                    continue
                }
                foreach other [dict get $buckets $key] {
                    if {![dict exists $used $other]} {
                        lassign [lindex $pins $other] x y
                        lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] $other]
                    }
                }
            }
        }

        # add them while the box stays within the span
        set members [list $first]
        lassign [list $x0 $x0 $y0 $y0] left right bottom top
        foreach candidate [lsort -real -index 0 $candidates] {
            if {[llength $members] >= $tie_fanout} {
                break
            }
            set other [lindex $candidate 1]
            lassign [lindex $pins $other] x y
            if {max($right, $x) - min($left, $x) + max($top, $y) - min($bottom, $y) > $tie_span} {
                continue
            }
            lassign [list [expr {min($left, $x)}] [expr {max($right, $x)}] \
                [expr {min($bottom, $y)}] [expr {max($top, $y)}]] left right bottom top
            lappend members $other
            dict set used $other 1
        }
        lappend groups [lmap member $members {lindex $pins $member}]
    }
    return $groups
}

# connect each group to one tie at its centre
set kept {}
set report_rows {}
set widest 0.0
foreach master [dict keys $pins] {
    set output_pin [dict get $tie_outputs $master]
    set groups [group_pins [dict get $pins $master]]
    set largest 0
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
        set xs [lmap pin $group {lindex $pin 0}]
        set ys [lmap pin $group {lindex $pin 1}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set widest [expr {max($widest, $span)}]
        set largest [expr {max($largest, [llength $group])}]

        # keep the group's tie nearest its centre
        set keep ""
        set best 1e12
        foreach pin $group {
            set tie [lindex $pin 3]
            if {[dict exists $kept $tie]} {
                continue
            }
            set box [$tie getBBox]
            set distance [expr {abs([microns [$box xMin]] - $x) + abs([microns [$box yMin]] - $y)}]
            if {$distance < $best} {
                set keep $tie
                set best $distance
            }
        }
        if {$keep eq ""} {
            error "no free tie cell for a group of [llength $group] pins at $x $y"
        }
        dict set kept $keep 1

        # A held spare gate refuses a new net on its pins (ODB-0370), so
        # its hold is lifted for the reconnection only.
        set net [[$keep findITerm $output_pin] getNet]
        foreach pin $group {
            set iterm [lindex $pin 2]
            if {[$iterm getNet] ne $net} {
                set inst [$iterm getInst]
                set held [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $iterm disconnect
                $iterm connect $net
                $inst setDoNotTouch $held
            }
        }

        # Move the tie to the centre of its pins; detailed placement legalizes it.
        set tie_master [$keep getMaster]
        $keep setLocation \
            [expr {round($x * $dbu - [$tie_master getWidth] / 2.0)}] \
            [expr {round($y * $dbu - [$tie_master getHeight] / 2.0)}]
        $keep setPlacementStatus PLACED
    }
    lappend report_rows [list $master [llength [dict get $pins $master]] \
        [llength [dict get $ties $master]] [llength $groups] $largest]
}

# remove the ties that lost their pins
set removed 0
dict for {master insts} $ties {
    set output_pin [dict get $tie_outputs $master]
    foreach inst $insts {
        if {[dict exists $kept $inst]} {
            continue
        }
        set net [[$inst findITerm $output_pin] getNet]
        if {[llength [$net getITerms]] != 1} {
            error "tie [$inst getName] still drives [expr {[llength [$net getITerms]] - 1}] pins"
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}

# check the fanout limit
set over 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $tie_outputs $master]} {
        continue
    }
    set net [[$inst findITerm [dict get $tie_outputs $master]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] - 1 > $tie_fanout} {
        puts "tie [$inst getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
        incr over
    }
}

# report the sharing
set report [open $build/reports/tie_share.txt w]
puts $report [format "%-14s %8s %12s %12s %14s" cell pins "ties before" "ties after" "pins a tie"]
foreach row $report_rows {
    puts $report [format "%-14s %8d %12d %12d %14d" {*}$row]
}
puts $report [format "ties removed %d, ties on ports %d, widest group %.1f um (limit %.1f)" \
    $removed $left_alone $widest $tie_span]
close $report
puts [read [open $build/reports/tie_share.txt]]
if {$over > 0} {
    error "$over tie cells drive more than $tie_fanout pins"
}

save_checkpoint 5_1_gplace
