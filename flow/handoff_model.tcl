# Hand-off timing model

source flow/load.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF)
set work $out/work

# One corner and one mode a session: with several corners loaded, the
# fast model gets the slow clock-to-output.
read_views $corner
read_db $build/final.odb
set ::clock_tree_built 1
read_spef [expr {$corner eq "typ" ? "$work/fte_top_typ.spef" : "$out/fte_top_$corner.spef"}]

# Read the mode's constraints without driving cells, then give each
# input the slew that its driver gave it in the block's own session.
set ::fte_corner $corner
read_sdc $work/model_$mode.sdc
read_sdc $work/input_slew_$corner.sdc

# Write the model before any other timing in the session. After earlier
# path searches it came out with clock-to-output up to 0.1 ns late, and
# after it the session's input slews and drivers no longer hold. It sets
# the derates aside, so this model is nominal, and flow/handoff_fit.tcl
# completes it.
set raw $work/model_${mode}_${corner}_raw.lib
write_timing_model -library_name fte_top_${mode}_$corner $raw
puts "nominal timing model of $mode at the $corner corner written to $raw"
