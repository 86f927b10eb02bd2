# Scan flop replacement

source flow/load.tcl
load_checkpoint 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The swap is done by hand in the database: the scan flops have two more
# pins than their plain twins, so the masters cannot be exchanged in place.
set swapped {}
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flop_growth $master_name]} {
        continue
    }
    set name [$inst getName]

    # The shift phase counter stays plain, because it clocks the shift.
    if {[string match $unscanned_flops $name]} {
        lappend plain $name
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_master [$db findMaster [dict get $scan_flop_growth $master_name]]
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    dict incr swapped [$scan_master getName]
}

# report the swap
set report [open $build/reports/scan_replace.txt w]
puts $report "Scan flops by cell"
set total 0
dict for {master count} $swapped {
    puts $report [format "  %-18s %6d" $master $count]
    incr total $count
}
puts $report [format "  %-18s %6d" total $total]
puts $report "Flops left plain"
foreach name $plain {
    puts $report "  $name"
}
close $report
puts [read [open $build/reports/scan_replace.txt]]

# Every register but the phase counter must now be a scan flop.
set missing [llength [lmap inst [$block getInsts] {
    expr {[dict exists $scan_flop_growth [[$inst getMaster] getName]] &&
        ![string match $unscanned_flops [$inst getName]] ? 1 : [continue]}
}]]
if {$missing > 0} {
    error "$missing flops were not replaced"
}

save_checkpoint 3_scan
