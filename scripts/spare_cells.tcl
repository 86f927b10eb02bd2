# Spare cell list

source flow/load.tcl
set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$build/final.odb"}]
set output [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$build/reports/spare_cells_list.txt"}]
puts "reading $database"
read_views
read_db $database

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The output of a free spare is open. A spare whose output drives a net
# has been taken by a change.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

# find the spares by name
set spares {}
set kinds {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_(\d+)$} [$inst getName] -> kind number]} {
        lappend spares [list $kind $number $inst]
        dict incr kinds $kind
    }
}
if {[llength $spares] == 0} {
    puts "FAIL spare list: no spare_<kind>_<n> cells in $database"
    exit 1
}
set spares [lsort -index 1 -integer $spares]
set spares [lsort -index 0 $spares]
puts "found [llength $spares] spare cells of [dict size $kinds] kinds"

# write the table
set stream [open $output w]
puts $stream "# Spare cells of [$block getName] in $database, written by scripts/spare_cells.tcl (make spare-list)"
puts $stream "# Position is the cell's centre in um. A flop's clock is its net and that net's driver."
puts $stream [format "%-16s %-16s %10s %10s %-5s %-5s %s" name cell x y free held clock]
set free_count {}
foreach spare $spares {
    lassign $spare kind number inst
    lassign [centre $inst] x y
    set free [is_free $inst]
    if {$free} {
        dict incr free_count $kind
    }
    set clock ""
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL"} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            set clock "none"
        } else {
            set driver [$net getFirstOutput]
            set clock "[$net getName] [expr {$driver eq "NULL" ? "undriven" : "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"}]"
        }
    }
    puts $stream [format "%-16s %-16s %10.2f %10.2f %-5s %-5s %s" [$inst getName] [[$inst getMaster] getName] \
        $x $y [expr {$free ? "yes" : "no"}] [expr {[$inst isDoNotTouch] ? "yes" : "no"}] $clock]
}
close $stream
puts "wrote the table of spares to $output"

# With a net named, print the free spares of each kind nearest to its
# pins, and stop there.
set net_name [expr {[info exists ::env(SPARE_NET)] ? $::env(SPARE_NET) : ""}]
if {$net_name ne ""} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    }
    if {$net eq "NULL"} {
        puts "FAIL spare list: no net $::env(SPARE_NET) in $database"
        exit 1
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [centre [$iterm getInst]] x y
        } else {
            set x [expr {$x / double($dbu)}]
            set y [expr {$y / double($dbu)}]
        }
        lappend pins [list $x $y]
    }
    set nearest_count 3
    puts "free spares nearest to the [llength $pins] pins of [$net getName], distance to the nearest pin in um"
    foreach spare $spares {
        lassign $spare kind number inst
        if {![is_free $inst]} {
            continue
        }
        lassign [centre $inst] x y
        set best 1e12
        foreach pin $pins {
            set best [expr {min($best, abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $y))}]
        }
        dict lappend near $kind [list $best [$inst getName] $x $y]
    }
    dict for {kind candidates} $near {
        foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$nearest_count - 1}]] {
            lassign $candidate distance name x y
            puts [format "  %-8s %-16s %8.1f um  at %.1f %.1f" $kind $name $distance $x $y]
        }
    }
    exit 0
}

# Reach of each kind: the distance from every other standard cell to
# the nearest free spare of that kind.
puts "measuring the reach of each kind"
set places {}
foreach spare $spares {
    lassign $spare kind number inst
    if {[is_free $inst]} {
        dict lappend places $kind [centre $inst]
    }
}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [regexp {^sg13g2_(fill|decap|tie)} [$master getName]]} {
        continue
    }
    lappend cells [centre $inst]
}
set stream [open $output a]
puts $stream ""
puts $stream "# kind, cells, free, and the distance from a standard cell to the nearest free one (um)"
puts $stream [format "%-8s %6s %6s %10s %10s %10s" kind cells free median "90%" farthest]
dict for {kind count} $kinds {
    set distances {}
    set targets [expr {[dict exists $places $kind] ? [dict get $places $kind] : {}}]
    foreach cell $cells {
        lassign $cell x y
        set best 1e12
        foreach target $targets {
            set distance [expr {abs([lindex $target 0] - $x) + abs([lindex $target 1] - $y)}]
            if {$distance < $best} {
                set best $distance
            }
        }
        lappend distances $best
    }
    set distances [lsort -real $distances]
    set last [expr {[llength $distances] - 1}]
    puts $stream [format "%-8s %6d %6d %10.1f %10.1f %10.1f" $kind $count \
        [expr {[dict exists $free_count $kind] ? [dict get $free_count $kind] : 0}] \
        [lindex $distances [expr {$last / 2}]] [lindex $distances [expr {int(0.9 * $last)}]] [lindex $distances end]]
}
close $stream
puts [exec tail -n [expr {[dict size $kinds] + 1}] $output]

puts "wrote $output"
