# Port timing for the hand-off models

# Worst slack at every port, for each edge at the port and check, with
# the data arrival in ns at an output. It is the slack at the port's own
# vertex, the worst of the paths that start or end there, so one timing
# update serves every port. Clock ports and ports held by case analysis
# are left out. Each port is timed against one clock in every mode, which
# flow/handoff_fit.tcl checks on the model's arcs.
proc port_slacks {} {
    set figures {}
    foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
        foreach port $ports {
            set pin [sta::get_port_pin $port]
            if {[sta::is_clock $pin] || [sta::pin_case_logic_value $pin] ne "X"} {
                continue
            }
            set vertex [lindex [$pin vertices] 0]
            set name [get_full_name $port]
            foreach rf {rise fall} {
                foreach {check delay} {setup max hold min} {
                    set slack [get_property $port slack_${delay}_$rf]
                    if {![string is double -strict $slack] || abs($slack) > 1e6} {
                        continue
                    }
                    set arrival ""
                    if {$direction eq "out"} {
                        set path [sta::vertex_worst_arrival_path_rf $vertex $rf $delay]
                        set arrival [expr {1e9 * [$path arrival]}]
                    }
                    dict set figures [list $direction $name $rf $check] [list $slack $arrival]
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
