# Scan shift mode

# Hold scan_mode high so that test_clk drives both trees through the muxes.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high: the phase counter runs and one group shifts each edge.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] scan.sdc]
