# Test clock and tester pins

# Hold the functional clocks low. They are stopped in scan mode (Gadulka-FTE
# interface, Test modes), and the muxes deselect them anyway.
set_case_analysis 0 [get_ports {core_clk bus_clk}]

# clock
set test_period 12.5
create_clock -name test_clk -period $test_period [get_ports test_clk]
set_clock_uncertainty -setup 0.30 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# The tester drives and strobes every pin on test_clk, within 40% of its
# period.
set tester_outside [at_mean_arrival test_clk]
set tester_budget [expr {0.4 * $test_period}]

# stream and bus pins
set functional_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready bus_in_* bus_rst_n core_rst_n}]
set functional_out [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast bus_out_*}]
set_input_delay {*}$tester_outside -max $tester_budget $functional_in
set_input_delay {*}$tester_outside -min 0.0 $functional_in
set_output_delay {*}$tester_outside -max $tester_budget $functional_out
set_output_delay {*}$tester_outside -min 0.0 $functional_out

# test pins
set test_in [get_ports {scan_en scan_in* bist_start}]
set test_out [get_ports {scan_out* scan_phase* bist_done bist_fail}]
set_input_delay {*}$tester_outside -max $tester_budget $test_in
set_input_delay {*}$tester_outside -min 0.0 $test_in
set_output_delay {*}$tester_outside -max $tester_budget $test_out
set_output_delay {*}$tester_outside -min 0.0 $test_out
