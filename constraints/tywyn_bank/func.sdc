create_clock -name clk -period 851 [get_ports clk]

# functional mode holds both test inputs low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] bank.sdc]
