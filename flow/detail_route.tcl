# Fill and detailed route

source flow/load.tcl
load_checkpoint 7_grt
set_routing_layers -signal $signal_layers -clock $signal_layers

# Fill the rows before routing, so that the router sees every cell. Decap
# cells are left out.
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route \
    -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer \
    -droute_end_iter $route_iterations \
    -output_drc $build/reports/8_route_drc.rpt \
    -verbose 1

# antennas
check_antennas -report_file $build/reports/8_route_antennas.txt

save_checkpoint 8_route
