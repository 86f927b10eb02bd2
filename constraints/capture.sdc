# Scan capture mode

# Hold scan_mode high so that test_clk drives both trees through the muxes.
# scan_en stays free, so that its fall before the capture edge and its rise
# after it are timed at the tester budget.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] scan.sdc]
