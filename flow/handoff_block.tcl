# Block's timing at its ports for the hand-off models

source flow/load.tcl
source flow/handoff_ports.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF)
set work $out/work

read_views $corner
read_db $build/final.odb
set ::clock_tree_built 1
read_spef [expr {$corner eq "typ" ? "$work/fte_top_typ.spef" : "$out/fte_top_$corner.spef"}]

# Time the ports as the model sees them, without driving cells, with the
# derates and then without. Their difference at an input is the on-chip
# variation that the model's setup and hold times must hold, because
# the integrator's session derates delay arcs only. An output gets the
# spread of its launch, from the earliest to the latest arrival without
# derates.
set ::fte_corner $corner
read_sdc $work/model_$mode.sdc
read_sdc $work/input_slew_$corner.sdc
puts "measuring the ports of $mode at the $corner corner without drivers"
set derated [port_slacks]
remove_derates
set nominal [port_slacks]
set channel [open $work/model_${mode}_${corner}_ocv.txt w]
dict for {key values} $derated {
    lassign $key direction name rf check
    if {![dict exists $nominal $key]} {
        error "no nominal $check path at $name ($rf)"
    }
    lassign [dict get $nominal $key] nominal_slack nominal_arrival
    if {$direction eq "in"} {
        puts $channel [list ocv $name $rf $check [format %.6f [expr {$nominal_slack - [lindex $values 0]}]]]
    } elseif {$check eq "hold" && [dict exists $nominal [list out $name $rf setup]]} {
        set latest [lindex [dict get $nominal [list out $name $rf setup]] 1]
        puts $channel [list spread $name $rf [format %.6f [expr {$nominal_arrival - $latest}]]]
    }
}
close $channel

# Read the integrator's constraints over these, which adds the driving
# cells and the derates again, and time the block as the chip stand-in
# will time its model.
read_sdc $out/fte_top_$mode.sdc
puts "measuring the ports of $mode at the $corner corner with the integrator's constraints"
set channel [open $work/model_${mode}_${corner}_block.txt w]
dict for {key values} [port_slacks] {
    puts $channel [list block {*}$key [format %.6f [lindex $values 0]]]
}
close $channel
puts "block figures of $mode at the $corner corner in $work"
