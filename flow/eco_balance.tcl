# Group skew balance on the routed database
#
# The tree stage and the routed balance of the global-route stage time
# the tree on routes that the detailed router and the later repair
# sessions still change: on a fresh global route after the global-route
# stage's last repair session group 3 read 0.348 ns (run skew-2). This
# pass reads the registers' arrivals on the extraction of the detailed
# routes, at the slow corner, and lifts each group's early branches
# towards that group's latest register with the tree stage's delay
# cells. It runs once, before the hold sessions, which then repair hold
# on the balanced tree.

# Each lifted branch lands inside this window below its group's latest
# register, which leaves room under the plan's 0.30 ns for the routes
# that the new cells and the hold sessions change.
set eco_skew_window 0.20

# cells that a clock trace passes through
proc eco_is_tree_cell {master} {
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
        || [string match sg13g2_dlygate* $master] || [string match sg13g2_*lgcp_* $master]}]
}

# Earliest and latest register arrival below a load pin of the tree,
# kept in eco_spans for every tree pin on the way. Macro clock pins and
# antenna diodes are no registers and count for nothing; an empty list
# means that no register lies below.
proc eco_span {iterm} {
    global eco_spans
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match sg13g2_antenna* $name] || [string match sg13g2_fill* $name]} {
        return {}
    }
    if {![eco_is_tree_cell $name]} {
        set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
            error "no clock arrival at [$inst getName]/[[$iterm getMTerm] getName]"
        }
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
            set span [eco_span $load]
            if {$span eq {}} {
                continue
            }
            lassign $span load_low load_high
            set low [expr {min($low, $load_low)}]
            set high [expr {max($high, $load_high)}]
        }
    }
    if {$high < $low} {
        return {}
    }
    set eco_spans($iterm) [list $low $high]
    return [list $low $high]
}

# Delay cells for a shift within the room above a branch: a chain of the
# tree stage's cells, largest first, each taken while at least three
# quarters of it is still wanted and 1.2 times the chain fits the room,
# because a cell at the end of a long wire takes longer than tabled.
proc eco_chain {shift room} {
    global clock_delay_cells
    set chain {}
    set total 0.0
    foreach {cell delay} $clock_delay_cells {
        while {$shift - $total >= 0.75 * $delay && 1.2 * ($total + $delay) <= $room} {
            lappend chain $cell
            set total [expr {$total + $delay}]
        }
    }
    return [list $chain $total]
}

# Plan delay for a branch, top down. A branch whose registers all arrive
# earlier than the window below the target, and fit in it, is shifted to
# the window's centre as a whole; a wider one, or one whose chain would
# not fit its room, is split at its driver's loads, down to a single
# register.
proc eco_plan {iterm target window} {
    global eco_spans eco_plan_items
    if {![info exists eco_spans($iterm)]} {
        set span [eco_span $iterm]
        if {$span eq {}} {
            return
        }
    } else {
        set span $eco_spans($iterm)
    }
    lassign $span low high
    if {$low >= $target - $window} {
        return
    }
    if {$high - $low <= $window} {
        set shift [expr {$target - $window / 2.0 - ($low + $high) / 2.0}]
        lassign [eco_chain $shift [expr {$target - $high}]] chain total
        if {$chain ne {}} {
            lappend eco_plan_items [list $iterm $chain $low $high $total]
            return
        }
    }
    set inst [$iterm getInst]
    if {![eco_is_tree_cell [[$inst getMaster] getName]]} {
        return
    }
    foreach output [$inst getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load getIoType] eq "INPUT"} {
                eco_plan $load $target $window
            }
        }
    }
}

# Balance every group below its clock gate: the core groups and the bus
# stages. Each group's target is its own latest register, so no group's
# latest arrival and hardly its mean moves. Returns the cells inserted.
proc eco_balance_groups {stage window} {
    global eco_spans eco_plan_items
    set block [ord::get_db_block]
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set gates [lsort [lmap inst [$block getInsts] {
        expr {[regexp {^u_clock_ctrl\.u_(group\d+|bus)_gate\.u_cell$} [$inst getName]] ? [$inst getName] : [continue]}}]]
    if {$gates eq {}} {
        error "no group clock gates found"
    }
    array unset eco_spans
    set eco_plan_items {}
    foreach gate $gates {
        set root [[$block findInst $gate] findITerm CLK]
        set span [eco_span $root]
        if {$span eq {}} {
            error "no registers below $gate"
        }
        lassign $span low high
        set planned [llength $eco_plan_items]
        eco_plan $root $high $window
        puts [format "%s: %s registers from %.3f to %.3f ns, skew %.3f ns; %d branches to lift into %.3f to %.3f ns" \
            $stage $gate $low $high [expr {$high - $low}] [expr {[llength $eco_plan_items] - $planned}] \
            [expr {$high - $window}] $high]
    }
    set count 0
    foreach item $eco_plan_items {
        lassign $item load chain low high total
        set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
        lassign [$load getAvgXY] found x y
        foreach cell $chain {
            set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            insert_buffer -net [get_nets [[$load getNet] getName]] -load_pins $pin -buffer_cell $cell \
                -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                -buffer_name skewdelay_${stage}_$count -net_name skewdelay_net_${stage}_$count
            set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
            incr count
        }
        puts [format "%s: %s from %.3f-%.3f ns by %.3f ns tabled: %s" $stage $load_name $low $high $total [join $chain " "]]
    }
    puts "$stage: $count delay cells on [llength $eco_plan_items] early branches"
    return $count
}

# Each group's registers on the present parasitics, for the log
proc eco_report_groups {stage} {
    global eco_spans
    array unset eco_spans
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[regexp {^u_clock_ctrl\.u_(group\d+|bus)_gate\.u_cell$} [$inst getName]]} {
            set span [eco_span [$inst findITerm CLK]]
            if {$span eq {}} {
                error "no registers below [$inst getName]"
            }
            lassign $span low high
            puts [format "%s: %s registers from %.3f to %.3f ns, skew %.3f ns" $stage [$inst getName] \
                $low $high [expr {$high - $low}]]
        }
    }
}
