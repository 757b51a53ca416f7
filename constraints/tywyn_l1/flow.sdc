set clk_period 851
set hclk_period 2500
set reset_async 1

# scan_en and test_mode are left free, so that layout repairs the shift
# paths for hold and gives scan_en a buffer tree
set test_ports_free 1

source [file join [file dirname [info script]] common.sdc]

