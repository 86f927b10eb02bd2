# Checks on the globally placed design

source flow/load.tcl
load_checkpoint 5_1_gplace

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sdc $::env(CHECK_SDC)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Read the mode's constraints. Any warning counts as an error, since it
# usually means a constraint that matches nothing.
puts "reading $sdc"
tee -variable sdc_log -quiet [list read_sdc $sdc]
foreach line [split $sdc_log "\n"] {
    if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
        fail "constraints: $line"
    }
}

# every endpoint constrained, every register clocked
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}
foreach line [split [string trim $setup_log] "\n"] {
    if {$line ne ""} {
        fail "timing setup: $line"
    }
}

# macros inside the core, on the manufacturing grid, and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fail "macro $name at ($x, $y) is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}
puts "checked [llength $macros] macros"

# Every supply pin is on a supply net, and each grid net is whole. The
# cells are not legal yet, so the grid is checked without them.
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
puts "checked $supply_pins supply pins"
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid $net: $message"
    }
}

if {$failures > 0} {
    puts "$failures failures with $sdc"
    exit 1
}
puts "no failures with $sdc"
