# Fill and detailed route

source flow/load.tcl
load_checkpoint 7_grt
source flow/clock_routing.tcl
set_clock_routing

# Route every net again after the repair at global route, then repair
# antennas on those routes. Overflow is allowed here and stands in the
# report, because detailed routing can still clear a few.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $build/reports/8_grt_congestion.rpt

# Put a diode beside each gate whose ratio on the global route is under
# the limit only because the driver's diffusion is counted, judged
# without that credit against the repair's own margin. The router often
# joins a driver through the next layer up, and the gate then loses the
# credit: net17837 read 627 against 56,544 on Metal3 here and 631 against
# 200 once routed. From this global route of grt-13's database to
# route-4, 36,369 of 148,210 credited gate layers lost the credit, 28 of
# route-4's 47 antenna nets broke the rule at such a gate, and this bar
# puts a diode on 23 of them. The ECO stage repairs the rest.
set credit_limit [expr {200.0 * (1 - 0.30)}]
check_antennas -verbose -report_file $build/reports/8_grt_antennas_all.txt
set gates {}
set report [open $build/reports/8_grt_antennas_all.txt]
set pin ""
set ratio ""
while {[gets $report line] >= 0} {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        continue
    }
    if {[regexp {^\s+Cumulative area ratio:\s+([\d.]+)} $line -> ratio]} {
        continue
    }
    if {[regexp {^\s+Required ratio:\s+([\d.]+) \(Cumulative area\)} $line -> required] && $ratio ne ""} {
        if {$ratio > $credit_limit && $required > 200.0 && [lsearch -exact $gates $pin] < 0} {
            lappend gates $pin
        }
        set ratio ""
    }
}
close $report
file delete $build/reports/8_grt_antennas_all.txt

# Each diode goes to its gate pin's centre, and for a memory pin just
# outside the memory's nearest edge, past the halo, so that legalization
# keeps it beside the pin. route-5 put them at the gate instance's origin,
# which for a memory is its corner: the stub to the diode put u_kdesc2's
# A_MEN at 0.985 ns and u_kpos's A_ADDR[3] at 0.631 ns against their slew
# limit of 0.595 ns (signoff-3).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $diode_cell]
set diode_w [$diode_master getWidth]
set diode_h [$diode_master getHeight]
set outside [expr {round(($macro_halo + 2 * $row_height) * $dbu)}]
proc pin_centre {iterm} {
    set pin [$iterm getBBox]
    return [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
}
set count 0
set diodes {}
foreach pin $gates {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
        error "pin $pin of the antenna report is not in the database"
    }
    set gate [$iterm getInst]
    lassign [pin_centre $iterm] x y
    if {[[$gate getMaster] isBlock]} {
        set box [$gate getBBox]
        set edges [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $outside}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $outside}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $outside}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $outside}]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] _ x y
    }
    set diode [odb::dbInst_create $block $diode_master "credit_diode_$count"]
    $diode setOrient R0
    $diode setLocation [expr {$x - $diode_w / 2}] [expr {$y - $diode_h / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    lappend diodes [list $diode $iterm]
    incr count
}
detailed_placement
puts "diodes beside gates that counted on the driver's diffusion: $count"

# Route every net again with the diodes in place. An incremental route of
# the nets that legalization moved left congestion on the repeatable
# placement with spare cells (9121901), where the full route had needed
# over 100 extra iterations to clear its overflow; the antenna repair's
# own reroute then marked the guides congested and detailed routing
# stopped with DRT-0352. A full route spreads the nets again.
global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $build/reports/8_grt_diodes_congestion.rpt

# how far legalization left each diode from its gate pin
set farthest 0
set far 0
set far_pin ""
foreach pair $diodes {
    lassign $pair diode iterm
    lassign [pin_centre $iterm] x y
    set box [$diode getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    if {$distance > 50} {
        incr far
    }
    if {$distance > $farthest} {
        set farthest $distance
        set far_pin [$iterm getName]
    }
}
puts [format "credit diodes over 50 um from their gate pin: %d; farthest %.1f um, at %s" $far $farthest $far_pin]

# Repair the rest with diodes alone. A jumper lives only in the guides,
# and the detailed router need not keep it.
# Its reroute allows congestion, as every global route of the flow does:
# without it, any overflow that it leaves marks the guides congested and
# detailed routing refuses them (DRT-0352), where the router itself can
# clear a few.
repair_antennas $diode_cell -iterations 5 -ratio_margin 30 -diode_only -allow_congestion
check_antennas -report_file $build/reports/8_grt_antennas.txt

# Fill the rows before routing, so that the router sees every cell. Decap
# cells are left out.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router's violations are also written every fifth pass, so that a
# route that is stopped, or that stalls as route-7's did near 700
# violations, shows where they lie.
detailed_route \
    -droute_end_iter $route_iterations \
    -output_drc $build/reports/8_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# antennas
check_antennas -report_file $build/reports/8_route_antennas.txt

save_checkpoint 8_route
