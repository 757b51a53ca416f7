create_clock -name clk -period 10000 [get_ports clk]

# shift mode holds scan_en and test_mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] bank.sdc]
