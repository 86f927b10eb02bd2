# Final database, netlist and parasitics

source flow/load.tcl
read_corner_views
read_db $build/9_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Rename each cell that is named like a net. insert_buffer numbers a
# buffer and its new net alike (the scan_en branches of placement), and
# netlist readers reject a cell named like a net (run route-4).
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst rename ${name}_cell
        puts "renamed cell $name to ${name}_cell"
    }
}

# Join the end-to-end segments of one layer and line in each net that
# flow/final_parts.tcl found extracted in parts. On record-1's layout the
# tie net spare_inv_19_A extracted in two parts at every corner, while
# lvs on the same GDS put every pin on the net and drc passed; its wire
# held two Metal2 segments end to end at a junction with a Via1 and two
# Metal2 branches, and the extraction read it whole once they were one
# segment, with the same shapes.
proc join_segments {net} {
    set wire [$net getWire]

    # patches, which the decoder gives no offsets for, from the wire's own
    # operands
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {[$wire getOpcode $index] == 14} {
            lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        }
    }

    # paths of the unordered wire: one segment, via or patch each
    set segments {}
    set others {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set path {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_END_DECODE} {
            if {[llength $path] == 3 && [lindex $path 1 0] eq "point" && [lindex $path 2 0] eq "point"} {
                lappend segments [list [lindex $path 0] {*}[lrange [lindex $path 1] 1 2] {*}[lrange [lindex $path 2] 1 2]]
            } elseif {$path ne {}} {
                lappend others $path
            }
            if {$op == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            set path [list [$decoder getLayer]]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lappend path [list point {*}[lrange [$decoder getPoint] 0 1]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend path [list via [$decoder getTechVia]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lappend path [list patch]
        } else {
            error "[$net getName]: wire operation $op is not rewritten"
        }
    }
    set patch_count 0
    foreach path $others {
        if {[lindex $path 2 0] eq "patch"} {
            incr patch_count
        }
    }
    if {$patch_count != [llength $patches]} {
        error "[$net getName]: $patch_count patches decoded, [llength $patches] read"
    }

    # join two segments of one layer and line that share an end, until none
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        for {set i 0} {$i < [llength $segments] && !$changed} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $segments] && !$changed} {incr j} {
                lassign [lindex $segments $i] layer_a ax1 ay1 ax2 ay2
                lassign [lindex $segments $j] layer_b bx1 by1 bx2 by2
                if {$layer_a ne $layer_b} {
                    continue
                }
                set ends [list "$ax1 $ay1" "$ax2 $ay2" "$bx1 $by1" "$bx2 $by2"]
                if {$ax1 == $ax2 && $bx1 == $bx2 && $ax1 == $bx1} {
                    set low [expr {min($ay1, $ay2, $by1, $by2)}]
                    set high [expr {max($ay1, $ay2, $by1, $by2)}]
                    set span [expr {abs($ay2 - $ay1) + abs($by2 - $by1)}]
                    set merged [list $layer_a $ax1 $low $ax1 $high]
                } elseif {$ay1 == $ay2 && $by1 == $by2 && $ay1 == $by1} {
                    set low [expr {min($ax1, $ax2, $bx1, $bx2)}]
                    set high [expr {max($ax1, $ax2, $bx1, $bx2)}]
                    set span [expr {abs($ax2 - $ax1) + abs($bx2 - $bx1)}]
                    set merged [list $layer_a $low $ay1 $high $ay1]
                } else {
                    continue
                }
                if {$high - $low != $span || [llength [lsort -unique [lrange $ends 0 1]]] != 2} {
                    continue
                }
                set segments [lreplace $segments $j $j]
                set segments [lreplace $segments $i $i $merged]
                incr joined
                set changed 1
            }
        }
    }

    # write the wire again, segments first
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        $encoder newPath $layer ROUTED
        $encoder addPoint $x1 $y1
        $encoder addPoint $x2 $y2
    }
    set patch_index 0
    foreach path $others {
        lassign $path layer first second
        $encoder newPath $layer ROUTED
        $encoder addPoint {*}[lrange $first 1 2]
        if {[lindex $second 0] eq "via"} {
            $encoder addTechVia [lindex $second 1]
        } else {
            $encoder addRect {*}[lindex $patches $patch_index]
            incr patch_index
        }
    }
    $encoder end
    return $joined
}
set stream [open $build/reports/9_eco_parts.txt]
foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of 9_eco_parts.txt is not in the database"
    }
    puts "$name: [join_segments $net] segment pairs joined"
}
close $stream

# Write the database and the DEF ahead of extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
set digest [lindex [exec md5sum $build/final.def] 0]
exec echo "$digest  final.def" > $build/final.def.md5
puts "saved $build/final.odb, DEF digest $digest"
write_verilog -remove_cells $fill_cells $build/final.v

# Extract with the kit's rules, which hold one nominal corner. The
# extraction takes each cut's resistance from the technology layers.
set_cut_resistance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
set parts [exec python3 flow/spef_parts.py $build/final.spef]
if {$parts ne ""} {
    error "nets still extracted in parts: $parts"
}

# Scale the capacitance to each corner and annotate that corner from its
# own SPEF, since the extraction does not annotate the timer by itself.
# Each adjust_rc factor applies to the extracted values, not to the last
# scaled ones.
foreach corner {slow fast} {
    set scale [dict get $wire_capacitance_scale $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $build/final_$corner.spef
    read_spef -corner $corner $build/final_$corner.spef
}

# figures with extracted parasitics
set timing $build/reports/final_timing.txt
tee -file $timing -quiet {report_checks -path_delay max -group_path_count 5 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3}
tee -file $timing -append -quiet {report_checks -path_delay min -group_path_count 5 -scenes fast -digits 3}
tee -file $timing -append -quiet {report_checks -path_delay min -group_path_count 5 -scenes slow -digits 3}
tee -file $build/reports/final_electrical.txt -quiet \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
file delete $build/reports/final_summary.txt
report_stage final func
