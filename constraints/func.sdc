# Functional mode

# clocks
set core_period 8.695
set bus_period 10.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name bus_clk -period $bus_period [get_ports bus_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks bus_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk bus_clk}]

# Hold scan_mode low so that both clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low, which clears the phase counter and opens every group gate.
set_case_analysis 0 [get_ports scan_en]
# Hold test_clk low. It is stopped outside scan mode (Gadulka-FTE
# interface, Test modes), and the muxes deselect it anyway.
set_case_analysis 0 [get_ports test_clk]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# stream in
set core_outside [at_mean_arrival core_clk]
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max 3.9 $stream_in
set_input_delay {*}$core_outside -min 0.0 $stream_in
set_output_delay {*}$core_outside -max 3.9 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# stream out
set stream_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_outside -max 3.5 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 3.5 $stream_out
set_output_delay {*}$core_outside -min 0.0 $stream_out

# pass-through bus and its reset
set bus_outside [at_mean_arrival bus_clk]
set bus_in [get_ports {bus_in_* bus_rst_n}]
set bus_out [get_ports bus_out_*]
set_input_delay {*}$bus_outside -max 5.0 $bus_in
set_input_delay {*}$bus_outside -min 0.0 $bus_in
set_output_delay {*}$bus_outside -max 4.5 $bus_out
set_output_delay {*}$bus_outside -min 0.0 $bus_out

# core reset
# core_rst_n is asserted asynchronously and released through the two-flop
# synchronizer, so it gets a bound of one core period and no hold check.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]

# memory BIST pins
# bist_start is asynchronous and passes a two-flop synchronizer, so it gets
# a bound of one core period and no hold check.
set_input_delay -clock core_clk 0.0 [get_ports bist_start]
set_max_delay -ignore_clock_latency -from [get_ports bist_start] $core_period
set_false_path -hold -from [get_ports bist_start]
# bist_done and bist_fail are static while they are read, so they get a
# bound of one core period and no hold check.
set_output_delay -clock core_clk 0.0 [get_ports {bist_done bist_fail}]
set_max_delay -ignore_clock_latency -to [get_ports {bist_done bist_fail}] $core_period
set_false_path -hold -to [get_ports {bist_done bist_fail}]

# scan pins
# The scan pins are idle in this mode: scan_in reaches only scan inputs that
# scan_en deselects, and nothing samples scan_out or scan_phase. They are
# bounded to one core period with no hold check.
set_input_delay -clock core_clk 0.0 [get_ports scan_in*]
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] $core_period
set_false_path -hold -from [get_ports scan_in*]
set_output_delay -clock core_clk 0.0 [get_ports {scan_out* scan_phase*}]
set_max_delay -ignore_clock_latency -to [get_ports {scan_out* scan_phase*}] $core_period
set_false_path -hold -to [get_ports {scan_out* scan_phase*}]

# core and bus trees
# No data crosses between core_clk and bus_clk. The only paths between them
# are the scan steps through the lockup latches in group 3, which scan_en
# deselects here, so they are bounded to one core period with no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks bus_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks bus_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bus_clk]
set_false_path -hold -from [get_clocks bus_clk] -to [get_clocks core_clk]
