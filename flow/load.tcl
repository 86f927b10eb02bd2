# Kit views and checkpoints

source flow/settings.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# read the technology, cells and macros at one corner
proc read_views {{corner slow}} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    set prefix [string toupper $corner]
    read_liberty $::env(${prefix}_LIB)
    foreach lib $::env(MACRO_${prefix}_LIBS) {
        read_liberty $lib
    }
    set ::wire_corners [list $corner {}]
}

# Read both corners into one session, for repair. No clock here is
# generated, so the corners' latencies stay apart.
proc read_corner_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    define_corners slow fast
    foreach corner {slow fast} {
        set prefix [string toupper $corner]
        read_liberty -corner $corner $::env(${prefix}_LIB)
        foreach lib $::env(MACRO_${prefix}_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
    set ::wire_corners {slow slow fast fast}
}

# Wire model of every stage before extraction: each layer's resistance
# and capacitance as the kit's extraction rules give them, the cut
# resistance that extraction uses, and the capacitance of each corner
# scaled as the extracted parasitics are.
proc set_wire_model {} {
    global wire_layer_rc wire_cut_resistance wire_signal_layers wire_clock_layers wire_capacitance_scale
    foreach {corner scene} $::wire_corners {
        set scale [dict get $wire_capacitance_scale $corner]
        set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
        foreach {layer ohms femtofarads} $wire_layer_rc {
            set_layer_rc -layer $layer {*}$options -resistance [expr {$ohms / 1000.0}] \
                -capacitance [expr {$femtofarads * $scale / 1000.0}]
        }
        foreach via {Via1 Via2 Via3 Via4} {
            set_layer_rc -via $via -resistance [expr {[dict get $wire_cut_resistance $via] / 1000.0}] {*}$options
        }
        set_wire_rc -signal -layers $wire_signal_layers {*}$options
        set_wire_rc -clock -layers $wire_clock_layers {*}$options
    }
    puts "wire model: layer RC fitted to extraction, signal wires as $wire_signal_layers, clock wires as $wire_clock_layers"
}

# Set the resistance of every cut on the technology layers, which the
# extraction reads.
proc set_cut_resistance {} {
    global wire_cut_resistance
    set tech [ord::get_db_tech]
    dict for {layer ohms} $wire_cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
}

# open the last stage's database
proc load_checkpoint {name} {
    global build
    read_views
    read_db $build/$name.odb
}

# save a stage's database
# Print a digest of the database's DEF content beside it, so that two
# builds can be compared stage by stage without a second run.
proc save_checkpoint {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    set digest [lindex [exec md5sum $build/$name.def] 0]
    file delete $build/$name.def
    set stream [open $build/$name.def.md5 w]
    puts $stream "$digest  $name.def"
    close $stream
    puts "saved $build/$name.odb, DEF digest $digest"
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

# Write a stage's figures: slack per corner, cell area and the area of
# the hold buffers, with their share at macro inputs.
proc report_stage {name mode} {
    global build
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cell_area 0.0
    set hold_area 0.0
    set macro_hold_area 0.0
    set hold_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set cell_area [expr {$cell_area + $area}]
        if {![string match hold* [$inst getName]]} {
            continue
        }
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
        if {[drives_macro $inst]} {
            set macro_hold_area [expr {$macro_hold_area + $area}]
        }
    }
    set lines [list "stage $name, mode $mode"]
    foreach corner [sta::scenes] {
        set scene [sta::find_scene $corner]
        lappend lines [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %10.3f ns" $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
    lappend lines [format "cell area %.0f um2, hold buffers %d, %.0f um2 (%.2f%%), at macro inputs %.0f um2 (%.2f%%)" \
        $cell_area $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] \
        $macro_hold_area [expr {100 * $macro_hold_area / $cell_area}]]
    set report [open $build/reports/${name}_summary.txt a]
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report
}

# whether a buffer chain from this instance ends on a macro pin
proc drives_macro {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set load_inst [$load getInst]
            if {$load_inst eq $inst} {
                continue
            }
            if {[[$load_inst getMaster] isBlock]} {
                return 1
            }
            if {[string match hold* [$load_inst getName]] && [drives_macro $load_inst]} {
                return 1
            }
        }
    }
    return 0
}

# The middle channel's span in x, between the north row's descriptor
# and window columns, less the macros' halo
proc middle_channel_span {} {
    global macro_halo
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set low [expr {[[[$block findInst u_kdesc1.u_macro] getBBox] xMax] / double($dbu) + $macro_halo}]
    set high [expr {[[[$block findInst u_win0.u_macro] getBBox] xMin] / double($dbu) - $macro_halo}]
    return [list $low $high]
}

# Pin constraints by edge, the channel pins in the middle channel
proc constrain_pins {} {
    global north_pins south_pins channel_pins
    lassign [middle_channel_span] low high
    set region [format "%.1f-%.1f" $low $high]
    set north_free {}
    set north_channel {}
    set south_free {}
    set south_channel {}
    foreach {edge patterns} [list north $north_pins south $south_pins] {
        foreach pattern $patterns {
            set in_channel [expr {[lsearch -exact $channel_pins $pattern] >= 0}]
            lappend ${edge}_[expr {$in_channel ? "channel" : "free"}] {*}[get_ports $pattern]
        }
    }
    foreach ports [list $north_channel $south_channel] {
        if {2.0 * [llength $ports] > $high - $low} {
            error [format "%d channel pins need %.0f um, the middle channel has %.0f um" \
                [llength $ports] [expr {2.0 * [llength $ports]}] [expr {$high - $low}]]
        }
    }
    foreach {ports edge range} [list $north_channel top $region $north_free top * \
            $south_channel bottom $region $south_free bottom *] {
        if {[llength $ports] > 0} {
            set_io_pin_constraint -pin_names $ports -region $edge:$range
        }
    }
    puts "channel pins on the north and south edges between $low and $high um"
}
