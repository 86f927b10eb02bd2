# Hand-off timing model at the chip's ports

source flow/load.tcl
source flow/handoff_ports.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF)
set work $out/work
set raw $work/model_${mode}_${corner}_raw.lib

# read the block's figures from flow/handoff_model.tcl and flow/handoff_block.tcl
set ocv {}
set spread {}
set block {}
set text ""
foreach kind {ocv block} {
    set channel [open $work/model_${mode}_${corner}_$kind.txt]
    append text [read $channel]
    close $channel
}
foreach line [split $text \n] {
    switch -- [lindex $line 0] {
        ocv {
            dict set ocv [lrange $line 1 3] [lindex $line 4]
        }
        spread {
            dict set spread [lrange $line 1 2] [lindex $line 3]
        }
        block {
            dict set block [lrange $line 1 4] [lindex $line 5]
        }
    }
}

# Shift every constraint arc and clock-to-output table of a model by
# the given ns. Each clock-to-output group becomes two, the earliest
# launch and then the latest. OpenSTA keeps only the last of two groups
# that are alike, so the earliest carries an sdf_cond of its own, which
# no timer evaluates.
proc shift_value {value shift} {
    return [format %.5f [expr {$value + $shift}]]
}

proc table_pattern {table} {
    return [format {%s\([^)]*\) \{\s*(?:index_1\("[^"]*"\);\s*)?values\("([^"]*)"\)} $table]
}

proc has_table {group table} {
    return [regexp [table_pattern $table] $group]
}

proc shift_table {group table shift} {
    if {![regexp -indices [table_pattern $table] $group -> range]} {
        error "no $table table in a timing group"
    }
    lassign $range first last
    set values [lmap value [split [string range $group $first $last] ,] {shift_value [string trim $value] $shift}]
    return [string replace $group $first $last [join $values ,]]
}

proc shift_group {group pin constraint early late} {
    global unshifted related
    set clock ""
    regexp {related_pin : "([^"]+)"} $group -> clock
    regexp {timing_type : (\w+)} $group -> type

    # The port's figures are for one clock.
    if {$clock eq ""} {
        return $group
    }
    if {[dict exists $related $pin $type] && [dict get $related $pin $type] ne $clock} {
        error "$pin has $type arcs of two clocks, [dict get $related $pin $type] and $clock"
    }
    dict set related $pin $type $clock
    switch -- $type {
        setup_rising - hold_rising {
            set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
            # A check that only one edge at the pin reaches has one table.
            foreach rf {rise fall} {
                if {![has_table $group ${rf}_constraint]} {
                    continue
                }
                set key [list $pin $rf $check]
                if {![dict exists $constraint $key]} {
                    error "no measured $check path for the arc at $pin ($rf, $clock)"
                }
                set group [shift_table $group ${rf}_constraint [dict get $constraint $key]]
            }
            return $group
        }
        rising_edge {
            set copies {}
            foreach {side shifts} [list earliest $early latest $late] {
                # An output that no hold path reaches keeps one group, as written.
                set copy $group
                foreach rf {rise fall} {
                    set key [list $pin $rf]
                    if {![has_table $copy cell_$rf]} {
                        continue
                    }
                    if {[dict exists $shifts $key]} {
                        set copy [shift_table $copy cell_$rf [dict get $shifts $key]]
                    } elseif {$side eq "earliest"} {
                        lappend unshifted "$pin ($rf)"
                        set copy ""
                        break
                    }
                }
                if {$copy eq ""} {
                    continue
                }
                if {$side eq "earliest"} {
                    set copy [regsub {timing_type : rising_edge;} $copy \
                        "timing_type : rising_edge;\n        sdf_cond : \"earliest\";"]
                }
                lappend copies $copy
            }
            return [join $copies \n]
        }
    }
    return $group
}

proc shift_model {text constraint early late} {
    global related
    set related {}
    set lines {}
    set pin ""
    set group {}
    set depth 0
    foreach line [split $text \n] {
        if {$depth == 0 && [regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
        }
        if {$depth == 0 && [regexp {^\s*timing\(\) \{\s*$} $line]} {
            set group {}
        }
        if {$depth > 0 || [regexp {^\s*timing\(\) \{\s*$} $line]} {
            lappend group $line
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth == 0} {
                lappend lines [shift_group [join $group \n] $pin $constraint $early $late]
            }
            continue
        }
        lappend lines $line
    }
    return [join $lines \n]
}

proc write_model {file text note} {
    set channel [open $file w]
    puts $channel $note
    puts -nonewline $channel $text
    close $channel
}

set channel [open $raw]
set raw_text [read $channel]
close $channel

# Build the first model: the block's on-chip variation in the setup and
# hold times, and the earliest launch beside the latest.
set unshifted {}
set zero [dict map {key value} $spread {expr {0.0}}]
set first $work/model_${mode}_${corner}_ocv.lib
write_model $first [shift_model $raw_text $ocv $spread $zero] ""
if {[llength $unshifted] > 0} {
    puts "[llength $unshifted] clock-to-output tables without a hold path keep one group: [join [lrange $unshifted 0 5] {, }]"
}

# Time it in the chip stand-in at the specification's driver and load,
# where the driver sees each pin as one lumped load in place of the
# block's extracted port net.
read_lef $::env(TECH_LEF)
read_lef $out/fte_top.lef
read_liberty $::env([string toupper $corner]_LIB)
read_liberty $first
read_verilog tests/cases/handoff_integration/fte_chip.v
link_design fte_chip
set ::fte_corner $corner
set constraints $out/fte_top_$mode.sdc
read_sdc $constraints
puts "measuring the first model of $mode at the $corner corner in the chip stand-in"
set chip [port_slacks]

# Move each arc by what the chip reads above the block, so that the
# model reads the block's own slack at the chip's ports. A delay arc is
# moved by that much over the derate that the chip applies to it. A path
# that only one side has is left out and listed: write_timing_model
# makes no arc for a path that ends on a delay bound without clock
# latency, such as the falling core_rst_n in func.
set unmatched {}
foreach key [dict keys $block] {
    if {![dict exists $chip $key]} {
        lappend unmatched "block only: $key"
    }
}
set derates [cell_derates $constraints]
set constraint $ocv
set early $spread
set late $zero
set nets {}
dict for {key values} $chip {
    if {![dict exists $block $key]} {
        lappend unmatched "model only: $key"
        continue
    }
    lassign $key direction name rf check
    set residual [expr {[lindex $values 0] - [dict get $block $key]}]
    dict set nets $key $residual
    if {$direction eq "in"} {
        dict set constraint [lrange $key 1 end] [expr {[dict get $ocv [lrange $key 1 end]] + $residual}]
    } elseif {$check eq "setup"} {
        dict set late [lrange $key 1 2] [expr {$residual / [dict get $derates late]}]
    } else {
        dict set early [lrange $key 1 2] [expr {[dict get $spread [lrange $key 1 2]] - $residual / [dict get $derates early]}]
    }
}

if {[llength $unmatched] > 0} {
    puts "[llength $unmatched] port figures on one side only: [join $unmatched {; }]"
}

# Report the shifts by port group, in ns: the derates' share, the launch
# spread and the difference that the chip stand-in read. That difference
# is the port nets' share at a synchronous port. At a pin bounded by a
# delay without clock latency it also holds the latency, which the
# model's arcs contain.
set summary {}
foreach {figures kind} [list $ocv ocv $spread spread $nets chip] {
    dict for {key value} $figures {
        set name [lindex $key [expr {$kind eq "chip" ? 1 : 0}]]
        set check [expr {$kind eq "spread" ? "hold" : [lindex $key end]}]
        set group [list [regsub {\[\d+\]$} $name ""] $check $kind]
        set range [expr {[dict exists $summary $group] ? [dict get $summary $group] : [list $value $value]}]
        dict set summary $group [list [expr {min([lindex $range 0], $value)}] [expr {max([lindex $range 1], $value)}]]
    }
}
foreach group [lsort [dict keys $summary]] {
    lassign [dict get $summary $group] low high
    puts [format "%s %s %-20s %-5s %-6s %7.3f to %7.3f ns" $mode $corner {*}$group $low $high]
}

# write the model
set model $out/fte_top_${mode}_$corner.lib
set unshifted {}
write_model $model [shift_model $raw_text $constraint $early $late] [string trim [subst {
/* Gadulka-FTE timing model of the $mode mode at the $corner corner. Generated by
   flow/handoff_model.tcl and flow/handoff_fit.tcl (make handoff) with write_timing_model
   from the routed layout. Do not edit it.
   The setup and hold times hold the block's on-chip variation, since a timer derates
   delay arcs only. Each output has its earliest clock-to-output (sdf_cond "earliest",
   for hold) and its latest (for setup). Every arc is fitted so that the chip stand-in,
   with the hand-off constraints, reads the block's own slack at each port. */}]]
puts "timing model of $mode at the $corner corner written to $model"
