create_clock -name clk -period 851 [get_ports clk]

# Layout runs at the functional period with scan_en and test_mode free, so
# that the scan_en tree is timed and the shift paths get their hold repair.
source [file join [file dirname [info script]] bank.sdc]

# Layout aims at the 100 ps of setup slack that the B0 forwarding needs on the
# stage-M lock paths, so the lock buffer's registers get that much more setup
# uncertainty here than sign-off gives them.
set_clock_uncertainty -setup 126 [get_pins -of_objects [get_cells u_lock_buffer*] -filter "name == CLK"]
