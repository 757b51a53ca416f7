set clk_period 851
set hclk_period 2500
set reset_async 1

# scan_en and test_mode are left free, so that layout repairs the shift
# paths for hold and gives scan_en a buffer tree
set test_ports_free 1

source [file join [file dirname [info script]] common.sdc]

# Each test input holds one value for a whole test, and shift and capture
# run at 10 ns, so their paths get ten core cycles in layout. Hold stays at
# the launching edge.
set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]

# The hclk registers see them through the crossing bound, which a bound of
# their own from the ports replaces.
set_max_delay [expr {10 * $clk_period}] -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]

