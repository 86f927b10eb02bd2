# Clock tree balance on a global route

source flow/load.tcl
source flow/clock_balance.tcl
read_views slow
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_wire_model
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
detailed_placement

# A clock net into a pin channel runs round the end of its macro row,
# which the tree stage's estimate does not see. On a fresh global route of
# grt-4's tree the core registers' arrivals reached from 3.771 to 5.066 ns
# at the slow corner. One pass on the routes lifts every early branch to
# a percentile of the core registers' routed arrivals, and steps down
# the delay cells above the branches later than that.
source flow/clock_routing.tcl
set_clock_routing
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]
balance_pass routed $clock_balance_routed_percentile
puts "balanced the clock tree on the global route with $delay_count delay cells"

detailed_placement
check_placement -verbose
save_checkpoint 7_0_balance
