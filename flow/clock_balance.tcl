# Clock tree balance with delay cells

proc is_tree_cell {master} {
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
        || [string match sg13g2_dlygate* $master] || [string match sg13g2_*lgcp_* $master]}]
}

# Earliest and latest sink arrival below a load pin of the tree, kept in
# branch_arrivals for every tree pin on the way
proc branch_span {iterm} {
    global branch_arrivals
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![is_tree_cell $master]} {
        set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        lappend ::sink_arrivals $arrival
        return [list $arrival $arrival]
    }
    set low 1e9
    set high -1e9
    foreach output [$inst getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load getIoType] ne "INPUT"} {
                continue
            }
            lassign [branch_span $load] load_low load_high
            set low [expr {min($low, $load_low)}]
            set high [expr {max($high, $load_high)}]
        }
    }
    set branch_arrivals($iterm) [list $low $high]
    return [list $low $high]
}

# Plan delay for a branch, top down. A branch whose sinks fit in the
# window is shifted into it as a whole; a wider one is split at its
# driver's loads.
proc plan_branch {iterm target} {
    global branch_arrivals clock_balance_window balance_plan
    set inst [$iterm getInst]
    if {[info exists branch_arrivals($iterm)]} {
        lassign $branch_arrivals($iterm) low high
    } else {
        set low [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        set high $low
    }
    if {$low >= $target - $clock_balance_window} {
        return
    }
    if {$high - $low <= $clock_balance_window} {
        set shift [expr {$target - $clock_balance_window / 2.0 - ($low + $high) / 2.0}]
        lappend balance_plan [list $iterm $shift [expr {$target - $high}]]
        return
    }
    if {![info exists branch_arrivals($iterm)]} {
        return
    }
    foreach output [$inst getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load getIoType] eq "INPUT"} {
                plan_branch $load $target
            }
        }
    }
}

# Plan smaller delay cells for a branch later than the target, top down.
# A delay cell steps down, or comes out, by as much as brings the
# branch's latest sink nearest the target while its earliest stays in
# the window. Each step is the tabled difference scaled by the cell's
# own delay here. Removed carries the planned cut from above.
proc plan_trim {iterm target removed} {
    global branch_arrivals clock_balance_window clock_delay_cells trim_plan
    if {![info exists branch_arrivals($iterm)]} {
        return
    }
    lassign $branch_arrivals($iterm) low high
    set low [expr {$low - $removed}]
    set high [expr {$high - $removed}]
    if {$high <= $target} {
        return
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkdelay_* [$inst getName]] && [dict exists $clock_delay_cells $master]} {
        set tabled [dict get $clock_delay_cells $master]
        set name [$inst getName]
        set measured [expr {[get_property [get_pins $name/X] arrival_max_rise] \
            - [get_property [get_pins $name/A] arrival_max_rise]}]
        set scale [expr {$measured / $tabled}]
        set choice ""
        set cut 0.0
        set best [expr {$high - $target}]
        foreach {cell delay} [concat $clock_delay_cells {"" 0.0}] {
            if {$delay >= $tabled} {
                continue
            }
            set step [expr {($tabled - $delay) * $scale}]
            if {$low - $step < $target - $clock_balance_window} {
                continue
            }
            if {abs($high - $step - $target) < $best} {
                set best [expr {abs($high - $step - $target)}]
                set choice $cell
                set cut $step
            }
        }
        if {$cut > 0.0} {
            lappend trim_plan [list $inst $choice]
            set removed [expr {$removed + $cut}]
        }
    }
    foreach output [$inst getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load getIoType] eq "INPUT"} {
                plan_trim $load $target $removed
            }
        }
    }
}

# Balance the gated branches. Every branch below the group gates and
# the bus gate shares one target, the latest sink arrival so far counted
# from its clock mux, and every branch that starts earlier than
# the window below it gets a chain of delay cells in front of its first
# pin. In shift and capture test_clk reaches both muxes together, so the
# bus stages are timed from the same mean as the core registers there. A
# chain is kept 20% short of the room above the branch, because a cell at
# the end of a long wire sees a slow edge and takes up to 45% longer.
# Later passes take up what is left with smaller cells.
set balance_roots {
    {^u_clock_ctrl\.u_group\d+_gate\.u_cell$} u_clock_ctrl.u_core_mux.u_cell
    {^u_clock_ctrl\.u_bus_gate\.u_cell$}      u_clock_ctrl.u_bus_mux.u_cell
}
set balance_depth 0.0
set delay_count 0

# percentile of the core registers' arrivals that the pass on a global
# route lifts early branches to
set clock_balance_routed_percentile 90

# One pass on the present parasitics. The target is the latest sink so
# far below the muxes or, with a percentile, that percentile of the core
# registers' arrivals in this pass. Returns the delay cells inserted.
proc balance_pass {pass {percentile ""}} {
    global block dbu balance_roots balance_depth balance_plan branch_arrivals sink_arrivals \
        delay_count clock_delay_cells unscanned_flops trim_plan
    array unset branch_arrivals
    set balance_plan {}
    set trim_plan {}
    set balance_spans {}
    set core_sinks {}
    foreach {pattern mux} $balance_roots {
        set roots {}
        foreach inst [$block getInsts] {
            if {[regexp $pattern [$inst getName]]} {
                lappend roots [$inst findITerm CLK]
            }
        }
        set mux_arrival [get_property [get_pins $mux/X] arrival_max_rise]
        set sink_arrivals {}
        foreach root $roots {
            lassign [branch_span $root] low high
            set balance_depth [expr {max($balance_depth, $high - $mux_arrival)}]
        }
        if {$core_sinks eq {}} {
            set core_sinks [lsort -real $sink_arrivals]
        }
        dict set balance_spans $pattern [list $roots $mux_arrival]
    }
    if {$percentile ne ""} {
        set core_mux [lindex [dict get $balance_spans [lindex $balance_roots 0]] 1]
        set index [expr {int($percentile / 100.0 * ([llength $core_sinks] - 1))}]
        set balance_depth [expr {[lindex $core_sinks $index] - $core_mux}]
    }

    foreach {pattern mux} $balance_roots {
        lassign [dict get $balance_spans $pattern] roots mux_arrival
        set target [expr {$mux_arrival + $balance_depth}]
        set planned [llength $balance_plan]
        foreach root $roots {
            plan_branch $root $target
        }
        puts [format "balance pass %s: %d early branches below %s, target %.3f ns" \
            $pass [expr {[llength $balance_plan] - $planned}] $pattern $target]
        if {$percentile ne ""} {
            set planned [llength $trim_plan]
            foreach root $roots {
                plan_trim $root $target 0.0
            }
            puts [format "balance pass %s: %d delay cells to step down below %s" \
                $pass [expr {[llength $trim_plan] - $planned}] $pattern]
        }
    }

    # Delay the shift phase counter, which is clocked from the mux output
    # ahead of the group gates, to the groups' target. It drives
    # scan_phase, whose budget counts from the registers' mean arrival,
    # and its enable path to the group gates then has most of a test
    # clock period.
    set target [expr {[lindex [dict get $balance_spans [lindex $balance_roots 0]] 1] + $balance_depth}]
    set planned [llength $balance_plan]
    foreach inst [$block getInsts] {
        if {[string match $unscanned_flops [$inst getName]]} {
            plan_branch [$inst findITerm CLK] $target
        }
    }
    puts [format "balance pass %s: %d early phase counter flops, target %.3f ns" \
        $pass [expr {[llength $balance_plan] - $planned}] $target]

    set pass_count $delay_count
    foreach item $balance_plan {
        lassign $item load shift room
        set chain {}
        set total 0.0
        foreach {cell delay} $clock_delay_cells {
            while {$shift - $total >= 0.75 * $delay && $total + 1.2 * $delay <= $room} {
                lappend chain $cell
                set total [expr {$total + $delay}]
            }
        }
        lassign [$load getAvgXY] found x y
        foreach cell $chain {
            set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            insert_buffer -net [get_nets [[$load getNet] getName]] -load_pins $pin -buffer_cell $cell \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clkdelay_$delay_count -net_name clkdelay_net_$delay_count
            set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
            incr delay_count
        }
    }
    puts "balance pass $pass: [expr {$delay_count - $pass_count}] delay cells"

    # Step the planned delay cells down, or take them out and join their
    # loads to their input net.
    set smaller 0
    set removed 0
    foreach item $trim_plan {
        lassign $item inst cell
        if {$cell ne ""} {
            $inst swapMaster [[ord::get_db] findMaster $cell]
            incr smaller
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach load [$output getITerms] {
            if {[$load getIoType] eq "INPUT"} {
                $load disconnect
                $load connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    if {$trim_plan ne {}} {
        puts "balance pass $pass: $smaller delay cells made smaller, $removed removed"
    }
    return [expr {$delay_count - $pass_count + $smaller + $removed}]
}
