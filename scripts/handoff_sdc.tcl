# Hand-off constraints

# arguments: the constraints folder, the work folder with the measured
# arrivals, the output folder, the modes that get a timing model
lassign $argv constraints work out model_modes
set modes {func bist shift capture}
set corners {slow typ fast}
set generator scripts/handoff_sdc.tcl

# Read the mean arrivals that each mode's own constraints gave.
set arrivals {}
foreach corner $corners {
    foreach mode $modes {
        set file $work/arrival_${corner}_$mode.txt
        if {![file exists $file]} {
            error "no clock arrivals of $mode at the $corner corner in $work: run flow/handoff.tcl first"
        }
        set channel [open $file]
        foreach {clock value} [read $channel] {
            dict set arrivals $corner $mode $clock $value
        }
        close $channel
    }
}

# SDC commands that are written out as they are called
set sdc_commands {
    create_clock set_clock_uncertainty set_case_analysis set_propagated_clock set_driving_cell set_load
    set_timing_derate set_max_fanout set_max_transition set_input_delay set_output_delay set_max_delay
    set_false_path set_multicycle_path set_clock_groups set_disable_timing set_input_transition
}
set object_commands {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks current_design}

# Give the comment block right above a command's source line, or above
# the plain Tcl lines between them, once for each block.
proc comment_above {file line} {
    global source_lines used_comments sdc_commands
    if {![info exists source_lines($file)]} {
        set channel [open $file]
        set source_lines($file) [split [read $channel] \n]
        close $channel
    }
    set lines $source_lines($file)
    set index [expr {$line - 2}]
    while {$index >= 0} {
        set text [string trim [lindex $lines $index]]
        if {$text eq "" || [lindex [split $text] 0] in $sdc_commands} {
            return {}
        }
        if {[string index $text 0] eq "#"} {
            break
        }
        incr index -1
    }
    set last $index
    while {$index >= 0 && [string index [string trim [lindex $lines $index]] 0] eq "#"} {
        incr index -1
    }
    # The file's title line opens no block.
    if {$index < 0} {
        incr index
        if {$index == $last} {
            return {}
        }
    }
    if {[info exists used_comments($file,$index)]} {
        return {}
    }
    set used_comments($file,$index) 1
    return [lrange $lines [expr {$index + 1}] $last]
}

# Quote one word of a command: object queries and expressions go as
# they are, everything else as a list element.
proc word {value} {
    if {[regexp {^\[.*\]$} $value]} {
        return $value
    }
    return [list $value]
}

# Turn a budget that counts from a clock's mean arrival into a plain
# port delay. An input is late by the arrival, an output must leave
# that much earlier.
proc port_delay {command arguments} {
    set index [lsearch -exact $arguments -reference_pin]
    if {$index < 0} {
        return $arguments
    }
    set marker [lindex $arguments [expr {$index + 1}]]
    if {![regexp {^mean_arrival:(\S+)$} $marker -> clock]} {
        error "$command names a reference pin of its own ($marker), which the hand-off cannot write out"
    }
    set arguments [lreplace $arguments $index [expr {$index + 1}]]
    if {"-max" ni $arguments && "-min" ni $arguments} {
        error "$command with a mean-arrival budget needs -max or -min"
    }
    set delay [lindex $arguments end-1]
    if {![string is double -strict $delay]} {
        error "$command: the delay $delay is no number"
    }
    set operator [expr {$command eq "set_input_delay" ? "+" : "-"}]
    set expression [format {[expr {%s %s $fte_mean_arrival(%s)}]} $delay $operator $clock]
    lset arguments end-1 $expression
    global mean_clocks
    dict set mean_clocks $clock 1
    return $arguments
}

# Write a command with the comments above its source line.
proc emit {command arguments frame} {
    global output flavour
    if {$flavour eq "model" && $command eq "set_driving_cell"} {
        return
    }
    if {[dict exists $frame file] && [dict exists $frame line]} {
        set comment [comment_above [dict get $frame file] [dict get $frame line]]
        if {[llength $comment] > 0} {
            lappend output "" {*}$comment
        }
    }
    if {$command in {set_input_delay set_output_delay}} {
        set arguments [port_delay $command $arguments]
    }
    set words [list $command]
    foreach argument $arguments {
        lappend words [word $argument]
    }
    lappend output [join $words " "]
}

# Run one mode's constraints in an interpreter of its own, whose SDC
# commands only write themselves out. The sources are inlined, and every
# value is a number.
proc record {file} {
    global sdc_commands object_commands output mean_clocks used_comments
    array unset used_comments
    set output {}
    set mean_clocks {}
    set recorder [interp create]
    interp alias $recorder emit {} emit
    foreach command $sdc_commands {
        $recorder eval [list proc $command args "emit $command \$args \[info frame -1\]"]
    }
    foreach command $object_commands {
        $recorder eval [list proc $command args "return \"\\\[\[list $command {*}\$args\]\\\]\""]
    }
    $recorder eval {
        set ::clock_tree_built 1
        proc at_mean_arrival {clock} {
            return [list -clock $clock -reference_pin mean_arrival:$clock]
        }
        proc mean_clock_arrival {args} {
            error "mean_clock_arrival gives a corner's number, which the hand-off cannot write out"
        }
        rename source real_source
        proc source {file} {
            if {[file tail $file] eq "sdc.tcl" && [file tail [file dirname $file]] eq "signoff"} {
                return
            }
            uplevel #0 [list real_source $file]
        }
        proc unknown {command args} {
            error "the hand-off generator knows no command $command"
        }
    }
    $recorder eval [list source [file normalize $file]]
    interp delete $recorder
    return $output
}

# Header of every file. The corner check and the arrival table go first,
# because the port delays below read the table.
set header {# Gadulka-FTE hand-off constraints, mode MODE
# Generated by GENERATOR (make handoff) from SOURCE and the
# mean clock arrivals that flow/handoff.tcl measured on the routed layout.
# Do not edit it.
NOTE
# Set fte_corner to slow, typ or fast, the corner of the timing model, before
# you read this file. Every port budget counts from the mean arrival of its
# clock at the block's registers, given here in ns at each corner.
if {![info exists ::fte_corner] || $::fte_corner ni {slow typ fast}} {
    error "set fte_corner to slow, typ or fast before reading the Gadulka-FTE constraints"
}
array set fte_mean_arrival [dict get {
TABLE
} $::fte_corner]}
set model_note {
# This copy is read by the timing model's session. It sets no driving
# cell, so that the model's arcs leave out the driver in front of each
# port, which the chip's own timing adds.

}

# Write one mode's file.
proc write_mode {mode file} {
    global constraints arrivals corners generator flavour header model_note mean_clocks
    set source $constraints/$mode.sdc
    set body [record $source]
    set table {}
    foreach corner $corners {
        set row {}
        foreach clock [lsort [dict keys $mean_clocks]] {
            if {![dict exists $arrivals $corner $mode $clock]} {
                error "no mean arrival of $clock in $mode at the $corner corner"
            }
            lappend row $clock [format %.3f [dict get $arrivals $corner $mode $clock]]
        }
        lappend table "    $corner [list $row]"
    }
    set note [expr {$flavour eq "model" ? $model_note : "\n"}]
    set text [string map [list MODE $mode GENERATOR $generator SOURCE $source NOTE\n $note \
        TABLE [join $table \n]] $header]
    set channel [open $file w]
    puts $channel $text
    puts $channel [join $body \n]
    close $channel
    puts "wrote $file"
}

file mkdir $out
set flavour integrator
foreach mode $modes {
    write_mode $mode $out/fte_top_$mode.sdc
}
set flavour model
foreach mode $model_modes {
    write_mode $mode $work/model_$mode.sdc
}
