# Instance boxes for the layout picture
#
# Run as: openroad -exit scripts/layout_boxes.tcl with env ODB, CHAINS and BOXES set

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# read each scan flop's group
array set group {}
set current -1
set chains [open $::env(CHAINS)]
while {[gets $chains line] >= 0} {
    if {[regexp {^chain \d+ \S+ \S+ group (\d+)} $line -> g]} {
        set current $g
    } elseif {[regexp {^\s+(\S+)} $line -> name]} {
        set group([string map {\\ {}} $name]) $current
    }
}
close $chains

# write one box a line: kind, x0, y0, x1, y1 in um
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "*fill*" [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set kind cell
    if {[$master isBlock]} {
        set kind macro
    } else {
        set name [string map {\\ {}} [$inst getName]]
        if {[info exists group($name)]} {
            set kind group$group($name)
        }
    }
    puts $out "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}

# supply pins
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $out "tap [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
        }
    }
}
close $out
puts "wrote $::env(BOXES)"
