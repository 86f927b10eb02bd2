# Kit views and checkpoints

source flow/settings.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# read the technology, cells and macros
proc read_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(SLOW_LIB)
    foreach lib $::env(MACRO_SLOW_LIBS) {
        read_liberty $lib
    }
}

# open the last stage's database
proc load_checkpoint {name} {
    global build
    read_views
    read_db $build/$name.odb
}

# save a stage's database
proc save_checkpoint {name} {
    global build
    write_db $build/$name.odb
    puts "saved $build/$name.odb"
}

# Bus corridor over the corridor macros, on Metal5 tracks: a supply line
# on three tracks, then four signal tracks, repeated, with a line at each
# end. Gives the band's edges and the centres of its lines and tracks.
proc corridor_geometry {} {
    global corridor_macros corridor_bits corridor_signals_per_line corridor_line_tracks track_pitch_y
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set low -1e9
    set high 1e9
    foreach name $corridor_macros {
        set box [[$block findInst $name.u_macro] getBBox]
        set low [expr {max($low, [$box yMin] / double($dbu))}]
        set high [expr {min($high, [$box yMax] / double($dbu))}]
    }
    set groups [expr {int(ceil($corridor_bits / double($corridor_signals_per_line)))}]
    set period [expr {$corridor_signals_per_line + $corridor_line_tracks}]
    set count [expr {$groups * $period + $corridor_line_tracks}]
    set height [expr {$count * $track_pitch_y}]
    set first [expr {round((($low + $high) / 2 - $height / 2) / $track_pitch_y)}]

    set lines {}
    set signals {}
    for {set group 0} {$group <= $groups} {incr group} {
        set base [expr {$first + $group * $period}]
        lappend lines [expr {($base + ($corridor_line_tracks - 1) / 2.0) * $track_pitch_y}]
        if {$group == $groups} {
            break
        }
        for {set track 0} {$track < $corridor_signals_per_line} {incr track} {
            lappend signals [expr {($base + $corridor_line_tracks + $track) * $track_pitch_y}]
        }
    }
    return [dict create \
        bottom [expr {($first - 0.5) * $track_pitch_y}] \
        top [expr {($first + $count - 0.5) * $track_pitch_y}] \
        lines $lines signal_tracks $signals]
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# Clock group and tree of every scan flop, by name. Group g is clocked by
# its gate in the clock control, the bus stages by the bus gate, which
# shifts with group 3. The trace runs through clock gates and buffers.
proc scan_flop_groups {} {
    global scan_groups
    set block [ord::get_db_block]
    set gates {}
    for {set group 0} {$group < $scan_groups} {incr group} {
        dict set gates u_clock_ctrl.u_group${group}_gate.u_cell [list $group core]
    }
    dict set gates u_clock_ctrl.u_bus_gate.u_cell [list 3 bus]

    set found {}
    dict for {gate_name tree} $gates {
        # A gate that synthesis removed clocks nothing.
        set gate [$block findInst $gate_name]
        if {$gate eq "NULL"} {
            puts "no gate $gate_name in the netlist"
            continue
        }
        set queue [list [[$gate findITerm GCLK] getNet]]
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[is_scan_flop $inst] && $pin eq "CLK"} {
                    dict set found [$inst getName] $tree
                } elseif {[string match sg13g2_*lgcp_* $master] && $pin eq "CLK"} {
                    lappend queue [[$inst findITerm GCLK] getNet]
                } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output getIoType] eq "OUTPUT"} {
                            lappend queue [$output getNet]
                        }
                    }
                }
            }
        }
    }
    return $found
}
