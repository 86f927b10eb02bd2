# Hold-buffer area check

source flow/load.tcl
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/final.odb"}]
if {![file exists $database]} {
    puts "no database $database  FAIL"
    exit 1
}
read_views
read_db $database
if {[info exists ::env(CHECK_EDITS)]} {
    puts "applying $::env(CHECK_EDITS)"
    source $::env(CHECK_EDITS)
}
set limit_pct 10.0
set key hold_buffer_area
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Hold repair names its buffers hold<N>; delay cells are used for hold only.
proc is_hold_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* $master]}]
}

proc area {inst} {
    global dbu
    set master [$inst getMaster]
    return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# Follow a hold buffer's output through further hold buffers and report
# whether it ends on a macro input.
proc feeds_macro {inst} {
    set queue [list $inst]
    set seen {}
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getIoType] ne "INPUT"} {
                    continue
                }
                set load_inst [$load getInst]
                if {[[$load_inst getMaster] isBlock]} {
                    return 1
                }
                if {[is_hold_buffer $load_inst]} {
                    lappend queue $load_inst
                }
            }
        }
    }
    return 0
}

# add up the cell and hold-buffer areas
puts "reading $database"
set cell_area 0.0
set hold_area 0.0
set macro_input_area 0.0
set hold_count 0
set macro_input_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + [area $inst]}]
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr hold_count
    set hold_area [expr {$hold_area + [area $inst]}]
    if {[feeds_macro $inst]} {
        incr macro_input_count
        set macro_input_area [expr {$macro_input_area + [area $inst]}]
    }
}
if {$cell_area <= 0} {
    puts "no standard cells in $database  FAIL"
    exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
set macro_share [expr {100.0 * $macro_input_area / $cell_area}]
puts [format "cell area                 %12.1f um2" $cell_area]
puts [format "hold buffers              %12d cells, %10.1f um2, %5.2f%% of cell area" $hold_count $hold_area $share]
puts [format "  at macro inputs         %12d cells, %10.1f um2, %5.2f%% of cell area" \
    $macro_input_count $macro_input_area $macro_share]
puts [format "  elsewhere               %12d cells, %10.1f um2, %5.2f%% of cell area" \
    [expr {$hold_count - $macro_input_count}] [expr {$hold_area - $macro_input_area}] [expr {$share - $macro_share}]]

# A miss listed in signoff/pending under the key prints OPEN and still
# exits non-zero, so that make signoff counts it.
set listed [expr {[file exists signoff/pending] && ![catch {exec grep -q "^$key\\s" signoff/pending}]}]
set figure [format "%.2f%% of cell area against %.0f%%" $share $limit_pct]
if {$share < $limit_pct} {
    puts "hold-buffer area $figure  PASS"
    if {$listed} {
        puts "pending row $key: nothing fails under it, remove the row  FAIL"
        exit 1
    }
    exit 0
}
puts "hold-buffer area $figure  [expr {$listed ? "OPEN ($key)" : "FAIL"}]"
exit 1
