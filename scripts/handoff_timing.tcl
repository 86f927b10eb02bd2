# Hand-off timing at the block's ports

source flow/load.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set side $::env(HANDOFF_SIDE)
set views $::env(HANDOFF_VIEWS)
set handoff $::env(HANDOFF)
set out $handoff/timing
file mkdir $out

# Port groups: name, direction, clock, entry of the budgets, ports and
# the modes in which they are timed. In func the asynchronous and idle
# pins have a delay bound and no hold check in place of a budget ("-").
# The functional inputs keep their paths in shift, because the scan
# flops' data setup does not depend on their scan enable.
set groups {
    bus_in           in  bus_clk  bus_in_*  {bus_in_*}                             {func}
    bus_reset        in  bus_clk  bus_rst_n {bus_rst_n}                            {func}
    bus_out          out bus_clk  bus_out_* {bus_out_*}                            {func}
    stream_in        in  core_clk s_axis_*  {s_axis_tdata* s_axis_tvalid s_axis_tlast} {func}
    stream_in_ready  out core_clk s_axis_*  {s_axis_tready}                        {func}
    stream_out       out core_clk m_axis_*  {m_axis_tdata* m_axis_tvalid m_axis_tlast} {func}
    stream_out_ready in  core_clk m_axis_*  {m_axis_tready}                        {func}
    core_reset       in  core_clk -         {core_rst_n}                           {func}
    bist_start       in  core_clk -         {bist_start}                           {func}
    bist_result      out core_clk -         {bist_done bist_fail}                  {func}
    scan_in          in  core_clk -         {scan_in*}                             {func}
    scan_out         out core_clk -         {scan_out* scan_phase*}                {func}
    scan_in          in  test_clk scan_*    {scan_in*}                             {shift capture}
    scan_enable      in  test_clk scan_*    {scan_en}                              {capture}
    scan_out         out test_clk scan_*    {scan_out*}                            {shift capture}
    scan_phase       out test_clk scan_*    {scan_phase*}                          {shift capture}
    bist_start       in  test_clk bist_*    {bist_start}                           {shift capture}
    bist_result      out test_clk bist_*    {bist_done bist_fail}                  {shift capture}
    core_reset       in  test_clk *_rst_n   {core_rst_n}                           {shift capture}
    bus_reset        in  test_clk *_rst_n   {bus_rst_n}                            {shift capture}
    bus_in           in  test_clk bus_in_*  {bus_in_*}                             {shift capture}
    bus_out          out test_clk bus_out_* {bus_out_*}                            {shift capture}
    stream_in        in  test_clk s_axis_*  {s_axis_tdata* s_axis_tvalid s_axis_tlast} {shift capture}
    stream_in_ready  out test_clk s_axis_*  {s_axis_tready}                        {shift capture}
    stream_out       out test_clk m_axis_*  {m_axis_tdata* m_axis_tvalid m_axis_tlast} {shift capture}
    stream_out_ready in  test_clk m_axis_*  {m_axis_tready}                        {shift capture}
}
set groups [concat {*}[lmap {name direction clock limit ports modes} $groups {
    expr {$mode in $modes ? [list $name $direction $clock $limit $ports] : [continue]}
}]]
if {[llength $groups] == 0} {
    error "no port group is timed in $mode"
}

# the checks of a group: setup alone where a delay bound stands in for a budget
proc group_checks {limit} {
    return [expr {$limit eq "-" ? {setup} : {setup hold}}]
}

# The model may read at most this much more slack than the block, in ns,
# which covers the rounding of the model's values.
set tolerance 0.0005

# worst slack of the paths from or to the ports, or empty without one
proc worst_slack {direction ports delay} {
    set from_to [expr {$direction eq "in" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $from_to [get_ports $ports] -path_delay $delay -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc port_figures {} {
    global groups
    set figures {}
    foreach {name direction clock limit ports} $groups {
        foreach check [group_checks $limit] {
            dict set figures $name $check [worst_slack $direction $ports [expr {$check eq "setup" ? "max" : "min"}]]
        }
    }
    return $figures
}

# Each port's worst slack for a check, from the slack at its own vertex,
# for the ports that a path reaches.
proc port_slacks {ports check} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set slacks {}
    foreach port [get_ports $ports] {
        set worst ""
        foreach rf {rise fall} {
            set slack [get_property $port slack_${delay}_$rf]
            if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        if {$worst ne ""} {
            dict set slacks [get_full_name $port] $worst
        }
    }
    return $slacks
}

proc remove_derates {} {
    foreach early_late {-early -late} {
        foreach kind {-cell_delay -net_delay} {
            set_timing_derate $early_late $kind 1.0
        }
    }
}

set spef [expr {$corner eq "typ" ? "$handoff/work/fte_top_typ.spef" : "$handoff/fte_top_$corner.spef"}]
set block_figures $out/block_${mode}_$corner.txt

# The block's own timing on its layout, under the same hand-off
# constraints as the integrator's session, derates included.
set ::fte_corner $corner
if {$side eq "block"} {
    read_views $corner
    read_db $build/final.odb
    read_spef $spef
    read_sdc $views/fte_top_$mode.sdc
    set figures [port_figures]
    set channel [open $block_figures w]
    foreach {name direction clock limit ports} $groups {
        foreach check [group_checks $limit] {
            set slack [dict get $figures $name $check]
            if {$slack eq ""} {
                error "no $check path at $name in $mode at the $corner corner"
            }
            puts $channel [list group $name $check $slack]
            dict for {port value} [port_slacks $ports $check] {
                puts $channel [list port $name $check $port $value]
            }
            puts [format "block %s %s: %-16s %-5s %8.3f ns" $corner $mode $name $check $slack]
        }
    }
    close $channel
    puts "block's own port timing of $mode at the $corner corner in $block_figures"
    exit 0
}

# The integrator's session: a top of its own around the hand-off views
# alone. The kit's cells serve only as the constraints' driving cell.
set failures 0
proc verdict {pass text} {
    global failures corner mode
    if {$pass} {
        puts "PASS $corner $mode $text"
    } else {
        puts "FAIL $corner $mode $text"
        incr failures
    }
}

if {![file exists $block_figures]} {
    error "no block timing of $mode at the $corner corner in $block_figures: run the block's session first"
}
set channel [open $block_figures]
set block {}
set block_ports {}
foreach line [split [read $channel] \n] {
    switch -- [lindex $line 0] {
        group {
            dict set block [lindex $line 1] [lindex $line 2] [lindex $line 3]
        }
        port {
            dict set block_ports [lindex $line 1] [lindex $line 2] [lindex $line 3] [lindex $line 4]
        }
    }
}
close $channel

# A bad case edits a copy of the model or of the abstract.
if {[info exists ::env(HANDOFF_EDITS)] && $::env(HANDOFF_EDITS) ne ""} {
    source $::env(HANDOFF_EDITS)
}
proc edited {file kind} {
    global out corner
    if {[info commands edit_$kind] eq ""} {
        return $file
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set copy $out/[file rootname [file tail $file]]_edited[file extension $file]
    set channel [open $copy w]
    puts -nonewline $channel [edit_$kind $text]
    close $channel
    puts "$kind edited by $::env(HANDOFF_EDITS) into $copy"
    return $copy
}
set abstract [edited $views/fte_top.lef abstract]
set model [edited $views/fte_top_${mode}_$corner.lib model]

# Read the abstract's size, pin shapes and obstructions by layer.
proc read_abstract {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set shapes {pin {} obs {}}
    set owner ""
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            SIZE {
                dict set shapes size [list [lindex $words 1] [lindex $words 3]]
            }
            PIN {
                set owner [list pin [lindex $words 1]]
            }
            OBS {
                set owner obs
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                if {$owner ne ""} {
                    set key [concat $owner [list $layer]]
                    set rects [expr {[dict exists $shapes {*}$key] ? [dict get $shapes {*}$key] : {}}]
                    dict set shapes {*}$key [linsert $rects end [lrange $words 1 4]]
                }
            }
            END {
                if {[llength $words] == 1 && $owner eq "obs" || [llength $words] == 2 && $owner eq [list pin [lindex $words 1]]} {
                    set owner ""
                }
            }
        }
    }
    return $shapes
}

# Check the abstract as the chip will read it: every signal pin on its
# edge and layer, the supply taps on the grid's top layer, obstructions
# over the layers that the block uses and nothing on TopMetal2. The bus
# pins sit on the corridor's Metal5 tracks.
set shapes [read_abstract $abstract]
lassign [dict get $shapes size] width height
set sides [list north $north_pins $pin_layer_vertical south $south_pins $pin_layer_vertical \
    west $west_pins Metal5 east $east_pins Metal5]
set misplaced {}
set signal_pins 0
dict for {pin layers} [dict get $shapes pin] {
    if {$pin in {VDD VSS}} {
        set expected [list $stripe_layer north south]
    } else {
        set expected {}
        foreach {side patterns layer} $sides {
            foreach pattern $patterns {
                if {[string match $pattern $pin]} {
                    set expected [list $layer $side]
                }
            }
        }
        incr signal_pins
    }
    if {[llength $expected] == 0} {
        lappend misplaced "$pin has no side in the plan"
        continue
    }
    dict for {layer rects} $layers {
        if {$layer ne [lindex $expected 0]} {
            lappend misplaced "$pin on $layer"
        }
        foreach rect $rects {
            lassign $rect x1 y1 x2 y2
            set touches [list west [expr {$x1 == 0}] east [expr {$x2 == $width}] south [expr {$y1 == 0}] \
                north [expr {$y2 == $height}]]
            set on_edge 0
            foreach side [lrange $expected 1 end] {
                set on_edge [expr {$on_edge || [dict get $touches $side]}]
            }
            if {!$on_edge} {
                lappend misplaced "$pin off the [join [lrange $expected 1 end] { or }] edge at $rect"
            }
        }
    }
}
verdict [expr {[llength $misplaced] == 0}] [format "abstract: %d signal pins and the supply taps on their edges and layers%s" \
    $signal_pins [expr {[llength $misplaced] ? ", but [join [lrange $misplaced 0 4] {, }]" : ""}]]

read_lef $::env(TECH_LEF)
read_lef $abstract
read_liberty $::env([string toupper $corner]_LIB)

# Obstructions must cover the whole die on the signal layers and the
# grid's top layer, and on no other.
lassign [split $signal_layers -] first last
set stack [lmap layer [[ord::get_db_tech] getLayers] {
    expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]
set used [lrange $stack [lsearch $stack $first] [lsearch $stack $last]]
lappend used $stripe_layer
set partial {}
dict for {layer rects} [dict get $shapes obs] {
    set covered 0
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        set covered [expr {$covered || ($x1 <= 0 && $y1 <= 0 && $x2 >= $width && $y2 >= $height)}]
    }
    if {!$covered} {
        lappend partial $layer
    }
}
set blocked [dict keys [dict get $shapes obs]]
verdict [expr {[lsort $blocked] eq [lsort $used] && [llength $partial] == 0}] [format \
    "abstract: obstructions on %s against the block's %s%s" [join $blocked {, }] [join $used {, }] \
    [expr {[llength $partial] ? ", not over the whole die on [join $partial {, }]" : ""}]]
set on_top [lmap {pin layers} [dict get $shapes pin] {expr {[dict exists $layers TopMetal2] ? $pin : [continue]}}]
if {[dict exists $shapes obs TopMetal2]} {
    lappend on_top "an obstruction"
}
verdict [expr {[llength $on_top] == 0}] "abstract: nothing on TopMetal2[expr {[llength $on_top] ? ", but [join $on_top {, }] there" : ""}]"
read_liberty $model
read_verilog tests/cases/handoff_integration/fte_chip.v
link_design fte_chip
read_sdc $views/fte_top_$mode.sdc
set handoff_figures [port_figures]

# Read the specification's port budgets and clock periods from the
# limits and the sign-off configuration, the first entry of each name
# whose modes take in this one.
proc read_entries {file table} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set entries {}
    set entry {}
    foreach line [concat $lines {{[end]}}] {
        set line [string trim $line]
        if {[string index $line 0] eq "\["} {
            if {[dict exists $entry name]} {
                lappend entries $entry
            }
            set entry [expr {$line eq "\[\[$table\]\]" ? {table yes} : {}}]
            continue
        }
        if {[dict size $entry] == 0 || ![regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
            continue
        }
        dict set entry $key [string map {\[ "" \] "" , " " \" ""} $value]
    }
    return $entries
}

proc port_budgets {files mode} {
    set periods {}
    set budgets {}
    foreach file $files {
        foreach entry [read_entries $file timing.clock] {
            if {$mode in [dict get $entry modes]} {
                dict set periods [dict get $entry name] [dict get $entry period_ns]
            }
        }
    }
    foreach file $files {
        foreach entry [read_entries $file timing.port] {
            set name [dict get $entry name]
            if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} {
                continue
            }
            foreach direction {input output} {
                if {[dict exists $budgets $name $direction]} {
                    continue
                }
                if {[dict exists $entry ${direction}_ns]} {
                    dict set budgets $name $direction [dict get $entry ${direction}_ns]
                } elseif {[dict exists $entry ${direction}_pct]} {
                    dict set budgets $name $direction [list pct {*}[dict get $entry ${direction}_pct]]
                }
            }
        }
    }
    return [list $periods $budgets]
}
set sources {signoff/fte.limits.toml signoff/fte.toml}
lassign [port_budgets $sources $mode] periods budgets

# Time the ports at the specification's budgets, counted from the mean
# arrival that the hand-off constraints give for this corner.
foreach {name direction clock limit ports} $groups {
    if {$limit eq "-"} {
        continue
    }
    set key [expr {$direction eq "in" ? "input" : "output"}]
    if {![dict exists $budgets $limit $key]} {
        error "[join $sources { and }] give no $key budget for $limit in $mode"
    }
    set budget [dict get $budgets $limit $key]
    if {[lindex $budget 0] eq "pct"} {
        if {![dict exists $periods $clock]} {
            error "[join $sources { and }] give no period of $clock in $mode"
        }
        set budget [lmap percent [lrange $budget 1 end] {expr {$percent * [dict get $periods $clock] / 100.0}}]
    }
    lassign $budget least most
    set arrival $::fte_mean_arrival($clock)
    set sign [expr {$direction eq "in" ? 1 : -1}]
    set command [expr {$direction eq "in" ? "set_input_delay" : "set_output_delay"}]
    $command -clock $clock -max [expr {$most + $sign * $arrival}] [get_ports $ports]
    $command -clock $clock -min [expr {$least + $sign * $arrival}] [get_ports $ports]
    puts [format "%s %s: budget %s ns from the %s arrival of %.3f ns" $mode $name [list $least $most] $clock $arrival]
}
set derated [port_figures]

# Compare each port with the block's own, then each group. The model
# must read no more slack than the block at any port, and its pessimism
# must stay below the block's own slack there, or a chip closed on the
# model would be held to less than the block can give.
foreach {name direction clock limit ports} $groups {
    foreach check [group_checks $limit] {
        set slack [dict get $derated $name $check]
        if {$slack eq "" || ![dict exists $block $name $check] || ![dict exists $block_ports $name $check]} {
            verdict 0 [format "%-16s %-5s no path in the model or no block figure" $name $check]
            continue
        }
        set against [expr {$limit eq "-" ? "its delay bound" : "the specification's budget"}]
        verdict [expr {$slack >= 0}] [format "%-16s %-5s slack %7.3f ns at %s" $name $check $slack $against]
        set difference [expr {$slack - [dict get $handoff_figures $name $check]}]
        verdict [expr {abs($difference) <= 0.001}] [format "%-16s %-5s hand-off constraints differ from the budget by %.3f ns" \
            $name $check $difference]

        # port by port
        set model_ports [port_slacks $ports $check]
        set optimistic {}
        set overdone {}
        set most_optimism 0.0
        set most_pessimism 0.0
        dict for {port own} [dict get $block_ports $name $check] {
            if {![dict exists $model_ports $port]} {
                lappend optimistic "$port (no path)"
                continue
            }
            set pessimism [expr {$own - [dict get $model_ports $port]}]
            set most_optimism [expr {max($most_optimism, -$pessimism)}]
            set most_pessimism [expr {max($most_pessimism, $pessimism)}]
            if {$pessimism < -$tolerance} {
                lappend optimistic [format "%s (%+.4f)" $port [expr {-$pessimism}]]
            } elseif {$pessimism >= $own} {
                lappend overdone [format "%s (%+.4f against %.3f)" $port $pessimism $own]
            }
        }
        foreach port [dict keys $model_ports] {
            if {![dict exists $block_ports $name $check $port]} {
                lappend optimistic "$port (no block figure)"
            }
        }
        set count [dict size [dict get $block_ports $name $check]]
        verdict [expr {[llength $optimistic] == 0}] [format \
            "%-16s %-5s model over the block at %d of %d ports by at most %.4f ns (allowed %.4f)%s" \
            $name $check [llength $optimistic] $count $most_optimism $tolerance \
            [expr {[llength $optimistic] ? ": [join [lrange $optimistic 0 4] {, }]" : ""}]]
        verdict [expr {[llength $overdone] == 0}] [format \
            "%-16s %-5s model under the block by at most %.4f ns, below the block's own slack at every port%s" \
            $name $check $most_pessimism [expr {[llength $overdone] ? ", but not at [join [lrange $overdone 0 4] {, }]" : ""}]]

        # the group's worst
        set own [dict get $block $name $check]
        set pessimism [expr {$own - $slack}]
        verdict [expr {$pessimism >= -$tolerance && $pessimism < $own}] [format \
            "%-16s %-5s worst: model %7.3f ns, block %7.3f ns, pessimism %+.4f ns" $name $check $slack $own $pessimism]
        puts [format "FIGURE %s %s %-16s %-5s block %7.3f model %7.3f pessimism %+.4f" \
            $corner $mode $name $check $own $slack $pessimism]
    }
}

# Read a pin's clock-to-output groups from the model: each group's
# sdf_cond, or "" for the latest, with its load index and rise values.
proc pin_text {text pin} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "no pin $pin in the model"
    }
    set end [string first "pin(" $text [expr {$start + 4}]]
    return [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
}

proc output_arcs {text pin} {
    set arcs {}
    set pattern {timing\(\) \{\s*related_pin : "[^"]*";\s*timing_type : rising_edge;\s*(?:sdf_cond : "([^"]*)";)?\s*cell_rise\([^)]*\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)}
    foreach {match condition loads values} [regexp -all -inline $pattern [pin_text $text $pin]] {
        dict set arcs $condition [list [split [string map {" " ""} $loads] ,] [split $values ,]]
    }
    return $arcs
}

proc interpolate {table load} {
    lassign $table loads values
    set i 1
    while {$i < [llength $loads] - 1 && [lindex $loads $i] < $load} {
        incr i
    }
    set low [lindex $loads [expr {$i - 1}]]
    set share [expr {($load - $low) / ([lindex $loads $i] - $low)}]
    set first [lindex $values [expr {$i - 1}]]
    return [expr {$first + $share * ([lindex $values $i] - $first)}]
}

set channel [open $model]
set text [read $channel]
close $channel

# Show that the timer reads hold at the earliest clock-to-output and
# setup at the latest. Without derates the clock reaches the model's pin
# at one time for both, so the earliest and latest rising arrival at the
# output differ by exactly the two arcs' difference at its load. The
# port with the widest spread in each output group is taken.
remove_derates
foreach {name direction clock limit ports} $groups {
    if {$direction ne "out" || $limit eq "-"} {
        continue
    }
    set widest ""
    set spread 0.0
    foreach port [lsort [lmap port [get_ports $ports] {get_full_name $port}]] {
        set arcs [output_arcs $text $port]
        if {![dict exists $arcs earliest] || ![dict exists $arcs ""]} {
            continue
        }
        set difference [expr {[lindex [dict get $arcs earliest] 1 0] - [lindex [dict get $arcs ""] 1 0]}]
        if {$widest eq "" || $difference < $spread} {
            set widest $port
            set spread $difference
            set chosen $arcs
        }
    }
    if {$widest eq ""} {
        verdict 0 [format "%-16s no output with both its earliest and latest clock-to-output" $name]
        continue
    }
    set capacitance 0.0
    regexp {capacitance : ([0-9.]+);} [pin_text $text $widest] -> capacitance
    set load [expr {0.020 + $capacitance}]
    set expected [expr {[interpolate [dict get $chosen earliest] $load] - [interpolate [dict get $chosen ""] $load]}]
    set early [[lindex [find_timing_paths -rise_to [get_ports $widest] -path_delay min] 0] data_arrival_time]
    set late [[lindex [find_timing_paths -rise_to [get_ports $widest] -path_delay max] 0] data_arrival_time]
    set read [expr {1e9 * ($early - $late)}]
    verdict [expr {abs($read - $expected) <= 0.001}] [format \
        "%-16s hold reads the earliest and setup the latest clock-to-output of %s: %+.3f ns apart, the arcs %+.3f ns" \
        $name $widest $read $expected]
}

# Give the model's clock-to-output at the specification's 20 fF load and
# its setup at one bus and one stream port, both for a rising edge.
proc setup_time {text pin} {
    if {![regexp {setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([^"]*)"\)} \
            [pin_text $text $pin] -> value]} {
        error "no setup time for $pin in the model"
    }
    return $value
}

if {$mode eq "func"} {
    foreach pin {bus_out_data[0] m_axis_tdata[0]} {
        set arcs [output_arcs $text $pin]
        foreach {condition label} {"" latest earliest earliest} {
            if {[dict exists $arcs $condition]} {
                puts [format "FIGURE %s %s %s clock-to-output %s %.3f ns at 20 fF" $corner $mode $label $pin \
                    [interpolate [dict get $arcs $condition] 0.020]]
            }
        }
    }
    foreach pin {bus_in_data[0] s_axis_tdata[0]} {
        puts [format "FIGURE %s %s setup %s %.3f ns" $corner $mode $pin [setup_time $text $pin]]
    }
}

if {$failures > 0} {
    puts "FAIL handoff-timing $corner $mode: $failures of the checks failed"
    exit 1
}
puts "PASS handoff-timing $corner $mode"
