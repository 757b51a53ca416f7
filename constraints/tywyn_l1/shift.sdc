set clk_period 10000
set hclk_period 10000
set reset_async 0
set test_ports_free 0

# shift mode holds both test inputs high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
