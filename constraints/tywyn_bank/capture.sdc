create_clock -name clk -period 10000 [get_ports clk]

# capture mode shifts nothing, so scan_en is low while test_mode stays high
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] bank.sdc]
