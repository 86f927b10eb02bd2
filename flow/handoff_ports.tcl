# Port timing for the hand-off models

# Worst slack at every port, for each clock, edge at the port and check,
# with the data arrival in ns: inputs from the paths that start at the
# port, outputs from the paths that end there. Clock ports are left out.
proc port_slacks {} {
    set figures {}
    foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
        foreach port $ports {
            if {$direction eq "in" && [sta::is_clock [sta::get_port_pin $port]]} {
                continue
            }
            set name [get_full_name $port]
            foreach rf {rise fall} {
                set at [expr {$direction eq "in" ? "-${rf}_from" : "-${rf}_to"}]
                foreach {check delay} {setup max hold min} {
                    foreach end [find_timing_paths $at $port -path_delay $delay] {
                        set clock [$end target_clk]
                        if {$clock eq "NULL" || $clock eq ""} {
                            continue
                        }
                        dict set figures [list $direction $name [get_name $clock] $rf $check] \
                            [list [get_property $end slack] [expr {1e9 * [$end data_arrival_time]}]]
                    }
                }
            }
        }
    }
    return $figures
}

proc remove_derates {} {
    foreach early_late {-early -late} {
        foreach kind {-cell_delay -net_delay} {
            set_timing_derate $early_late $kind 1.0
        }
    }
}

# the cell delay derates that a constraints file sets, early and late
proc cell_derates {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set derates {}
    foreach side {early late} {
        if {![regexp "set_timing_derate -$side -cell_delay (\[0-9.\]+)" $text -> value]} {
            error "$file sets no $side cell delay derate"
        }
        dict set derates $side $value
    }
    return $derates
}
