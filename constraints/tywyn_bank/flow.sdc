create_clock -name clk -period 851 [get_ports clk]

# Layout runs at the functional period with scan_en and test_mode free, so
# that the scan_en tree is timed and the shift paths get their hold repair.
source [file join [file dirname [info script]] bank.sdc]

# Layout aims at the 100 ps of setup slack that the B0 forwarding needs on the
# stage-M lock paths, so the lock buffer's registers get that much more setup
# uncertainty here than sign-off gives them.
set_clock_uncertainty -setup 126 [get_pins -of_objects [get_cells u_lock_buffer*] -filter "name == CLK"]

# The B0 forward's spares lengthen the lookup's paths from the input register
# into the tag macros, the bypass registers and the tag write buffer by 20 to
# 30 ps, so layout keeps 30 ps more setup slack at those endpoints.
set_clock_uncertainty -setup 56 [get_pins -of_objects [get_cells {u_tags.bypass_data* u_tags.buffer_valid*}] -filter "name == CLK"]
set_clock_uncertainty -setup 56 [get_pins {u_tags.g_way*.u_tag.u_macro/clk u_tags.g_buffer*.u_gate.u_icg/CLK}]
