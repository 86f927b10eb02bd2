# ECO round on the routed database: measure, or repair and route

source flow/load.tcl
set mode $::env(ECO_MODE)
set step $::env(ECO_STEP)
set from $::env(ECO_FROM)
read_corner_views
read_db $build/$from.odb
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : "constraints/$mode.sdc"}]
set_dont_use $repair_dont_use
source flow/clock_routing.tcl
set_clock_routing
set block [ord::get_db_block]

# Hold on the extracted routes is repaired to 0.02 ns over met. The
# flow's extraction read route-4's worst hold 0.017 ns below sign-off's
# (-0.037 against -0.020 ns), so met here is met there.
set eco_hold_margin 0.02
set eco_setup_margin 0.05
set eco_antenna_margin 10

# Rename each cell that is named like a net. insert_buffer numbers a
# buffer and its new net alike (the scan_en branches of placement), and
# the SPEF and netlist readers then take the net for a pin (run route-4).
foreach net [$block getNets] {
    set name [$net getName]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst rename ${name}_cell
        puts "renamed cell $name to ${name}_cell"
    }
}

# worst hold slack over both corners, in ns
proc worst_hold {} {
    set worst 1e9
    foreach corner [sta::scenes] {
        set slack [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# worst setup slack over both corners, in ns
proc worst_setup {} {
    set worst 1e9
    foreach corner [sta::scenes] {
        set slack [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# signal nets of the shorts in the router's report
proc shorted_nets {report_file} {
    set block [ord::get_db_block]
    set shorted {}
    set type ""
    set report [open $report_file]
    while {[gets $report line] >= 0} {
        regexp {violation type: *(\S+)} $line -> type
        if {$type ne "Short" || ![regexp {srcs:(.*)} $line -> sources]} {
            continue
        }
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source -> name]} {
                continue
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "net $name of $report_file is not in the database"
            }
            if {![$net isSpecial] && [lsearch -exact $shorted $net] < 0} {
                lappend shorted $net
            }
        }
    }
    close $report
    return $shorted
}

# Extract at nominal and scale each corner's copy, as the final stage
# does, once a database: the parasitics do not depend on the mode.
proc extract_corners {from} {
    global build rcx_rules wire_capacitance_scale
    if {![file exists $build/${from}_fast.spef]} {
        set_cut_resistance
        define_process_corner -ext_model_index 0 nominal
        extract_parasitics -ext_model_file $rcx_rules
        foreach corner {slow fast} {
            set scale [dict get $wire_capacitance_scale $corner]
            adjust_rc -cc_factor $scale -gndc_factor $scale
            write_spef $build/${from}_$corner.spef
        }
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $build/${from}_$corner.spef
    }
}

# the group skew balance, and each group's registers in every measure
source flow/eco_balance.tcl

# The SDC's fanout limit, and a net's loads without the antenna diodes,
# as sign-off counts them. The timer counts a diode as a load:
# place13550 drove eight gates and two diodes after route-4, and read 10
# against the SDC's 8 in the flow's report and 8 against the same 8 at
# sign-off.
set eco_fanout_limit 8
proc gate_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr loads
        }
    }
    return $loads
}
proc all_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr loads
        }
    }
    return $loads
}

# Signal nets with two pins or more and no wire. A hold repair that
# tries a buffer and takes it back can leave a net so: in route-8's first
# func round, win_wdata[127] lost its wire with GRT-0304 ("Fail to restore
# routing segments from guides"), the router left it open with no
# violation, and its extraction without wire read the fast corner's hold
# at u_win3.u_macro/A_DIN[31] 0.127 ns early (-0.113 ns).
proc unwired_nets {} {
    set unwired {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} {
            continue
        }
        if {[$net getITermCount] + [$net getBTermCount] >= 2} {
            lappend unwired $net
        }
    }
    return $unwired
}

if {$step eq "measure"} {
    # Count the nets without wire as routing violations, before the
    # antenna check gives them the wires of their global routes.
    set unwired [unwired_nets]
    foreach net $unwired {
        puts "net without wire: [$net getName]"
    }
    # Check antennas and count the router's violations on the wires as
    # routed. Extraction comes last, because it rewrites the wires at the
    # pins and the router then rejects them (DRT-1010).
    check_antennas -report_file $build/reports/${from}_antennas.txt
    set antenna_nets [ant::antenna_violation_count]
    set route_count [llength $unwired]
    set report [open $build/reports/${from}_drc.rpt]
    while {[gets $report line] >= 0} {
        if {[regexp {violation type:} $line]} {
            incr route_count
        }
    }
    close $report

    extract_corners $from
    set hold [worst_hold]
    set setup [worst_setup]
    eco_report_groups $from

    # Count each driver's loads without the antenna diodes, as sign-off
    # does (gate_loads).
    set fanout_pins 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set loads [gate_loads $net]
        if {$loads > $eco_fanout_limit} {
            incr fanout_pins
            puts "over the fanout limit: [$net getName], $loads loads"
        }
    }

    set timing $build/reports/${from}_${mode}_timing.txt
    tee -file $timing -quiet {report_checks -path_delay min -group_path_count 20 -scenes fast -digits 3 -format end}
    tee -file $timing -append -quiet {report_checks -path_delay min -group_path_count 3 -scenes fast -digits 3}
    tee -file $timing -append -quiet {report_checks -path_delay max -group_path_count 3 -digits 3}
    report_stage ${from}_$mode $mode

    set status [open $build/reports/${from}_${mode}_status.txt w]
    puts $status [list hold $hold routing $route_count antennas $antenna_nets fanout $fanout_pins setup $setup]
    close $status
    puts [format "%s in %s: hold WNS %.3f ns, setup WNS %.3f ns, %d routing violations, %d antenna nets, %d pins over the fanout limit" \
        $from $mode $hold $setup $route_count $antenna_nets $fanout_pins]
    exit
}

# Repair from the measure step's figures and parasitics, or balance the
# groups' clock trees on them (step balance).
set stage $::env(ECO_TO)
set start [clock seconds]
set status [read [open $build/reports/${from}_${mode}_status.txt]]
extract_corners $from
# The wire model times the nets of new cells until they are routed, and
# repair_timing -setup needs it: without it the second round of route-8's
# first session stopped with RSZ-0089.
set_wire_model

# Note where every cell stands. Only new and resized cells move.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental -allow_congestion

if {$step eq "balance"} {
    # The legalizer runs once before insert_buffer legalizes the new
    # cells, which otherwise stops the session with a floating-point
    # exception in Opendp::pointOffMacro, as in the tree stage. The
    # database is legal, so nothing moves; a cell that does is routed
    # again below.
    detailed_placement
    eco_balance_groups $stage $eco_skew_window
} else {
    # Buffer a driver over the fanout limit, and in func every slew and
    # load miss: the setup misses on the candidate's fresh route (9121901)
    # ended at a gate driving 0.139 pF with a 2.07 ns slew, where the
    # clock gate's setup time grows with the slew.
    # repair_design counts the diodes as loads, so the nets that only the
    # diodes put over the limit are held while it runs: on the candidate
    # of route-8 it split 22 nets of eight gates and one to three credit
    # diodes with an sg13g2_buf_1 each, 0.5 to 0.6 ns on paths that then
    # missed setup by up to 0.217 ns.
    if {[dict get $status fanout] > 0 || $mode eq "func"} {
        set held {}
        foreach net [$block getNets] {
            if {![$net isSpecial] && ![$net isDoNotTouch] && [all_loads $net] > $eco_fanout_limit
                && [gate_loads $net] <= $eco_fanout_limit} {
                $net setDoNotTouch 1
                lappend held $net
            }
        }
        puts "$stage: [llength $held] nets over the fanout limit by their diodes alone held from repair_design"
        repair_design -slew_margin 0 -cap_margin 0
        foreach net $held {
            $net setDoNotTouch 0
        }
    }
    # Setup on the extracted routes is repaired by sizing alone in the
    # modes that time the functional clocks, so that no new wire is
    # strung: on the repeatable placement with spare cells (9121901) a
    # fresh global route of the global-route stage's database read setup
    # at -0.55 ns where the stage's own routes read +0.048 ns.
    if {[dict get $status setup] < 0 && $mode in {func bist}} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffering
    }
    if {[dict get $status hold] < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin \
            -max_buffer_percent $hold_buffer_percent
    }
}
# Put a diode at the middle of the longest wire on each layer where a net
# breaks the rule on the routes as they stand. The repair below puts its
# diodes beside the gate, and the router can join them to the driver's
# side of the net, which leaves the gate's own wire without one: net22206
# kept 286 um of Metal2 from a scan input up the block's east edge after
# three rounds (route-6).
proc long_wire_diodes {report_file stage} {
    global diode_cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode_cell]
    set broken {}
    set net_name ""
    set layer ""
    set report [open $report_file]
    while {[gets $report line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
            continue
        }
        regexp {^\s+Layer:\s+(\S+)} $line -> layer
        if {[string match "*(VIOLATED)*" $line] && [lsearch -exact $broken [list $net_name $layer]] < 0} {
            lappend broken [list $net_name $layer]
        }
    }
    close $report
    set count 0
    foreach pair $broken {
        lassign $pair net_name layer
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "net $net_name of $report_file is not in the database"
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set current ""
        set previous {}
        set longest 0
        set middle {}
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                || $op == $odb::dbWireDecoder_SHORT} {
                set current [[$decoder getLayer] getName]
                set previous {}
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
                if {$previous ne {} && $current eq $layer} {
                    lassign $previous x0 y0
                    lassign $point x1 y1
                    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                    if {$length > $longest} {
                        set longest $length
                        set middle [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
                    }
                }
                set previous $point
            } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
                set current [[$decoder getLayer] getName]
            }
        }
        if {$middle eq {}} {
            continue
        }
        set diode [odb::dbInst_create $block $master "wire_diode_${stage}_$count"]
        $diode setOrient R0
        $diode setLocation {*}$middle
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        puts [format "%s: diode at (%.1f, %.1f) um on %s of %s, %.1f um long" $stage \
            [expr {[lindex $middle 0] / 1000.0}] [expr {[lindex $middle 1] / 1000.0}] $layer $net_name \
            [expr {$longest / 1000.0}]]
        incr count
    }
    return $count
}
puts "$stage: [long_wire_diodes $build/reports/${from}_antennas.txt $stage] diodes on long wires"

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Unroute every net whose pins were added, moved or resized, and the
# router's shorted nets.
proc touched_nets {before shorted} {
    set block [ord::get_db_block]
    set touched $shorted
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
                lappend touched $net
            }
        }
    }
    return $touched
}
proc unroute {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
# The router's shorted nets, and every net that a repair left without
# wire (unwired_nets), routed again from a new global route: connecting a
# pin again puts the net on the incremental global route's list.
set shorted [shorted_nets $build/reports/${from}_drc.rpt]
foreach net [unwired_nets] {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    lappend shorted $net
    puts "$stage: [$net getName] has no wire and is routed again"
}
set touched [touched_nets $before $shorted]
unroute $touched
# Cells that the round added, moved or resized, for flow/eco.sh: a
# round that changed none leaves the next measure as this one was.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr changed
    }
}
set changes [open $build/reports/${stage}_changed.txt w]
puts $changes $changed
close $changes
puts "$stage: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $changed cells added,\
    moved or resized, [llength $touched] nets to route again"
global_route -end_incremental -allow_congestion

# Put diodes beside the gates that break the rule on the routes as they
# stand. Jumpers change only the guides of nets that keep their wires,
# so diodes alone are used.
repair_antennas $diode_cell -iterations 1 -ratio_margin $eco_antenna_margin -diode_only -allow_congestion

# The antenna check gives a net without wires the wires of its global
# route and leaves them, so every touched net, the diodes' among them,
# loses them again here and the router routes it from its guides. Left
# in, they began eco-2's first round with 1,242 violations against 788.
set touched [touched_nets $before $shorted]
unroute $touched
puts "$stage: [llength $touched] nets to route again after antenna repair"

filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route \
    -droute_end_iter $route_iterations \
    -output_drc $build/reports/${stage}_drc.rpt \
    -verbose 1
puts [format "%s took %.1f minutes with %d threads" $stage [expr {([clock seconds] - $start) / 60.0}] \
    $::env(THREADS)]

save_checkpoint $stage
