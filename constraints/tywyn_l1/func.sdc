set clk_period 851
set hclk_period 2500
set reset_async 1
set test_ports_free 0

# functional mode holds both test inputs low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
