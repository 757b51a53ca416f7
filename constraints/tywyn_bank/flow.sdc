create_clock -name clk -period 851 [get_ports clk]

# Layout runs at the functional period with scan_en and test_mode free, so
# that the scan_en tree is timed and the shift paths get their hold repair.
source [file join [file dirname [info script]] bank.sdc]

# Layout keeps the 100 ps of setup slack at SS that the B0 forwarding needs
# on every path that its ECO lengthens, not only on the stage-M lock paths.
# The registers and clock gates whose paths the forward's ECO slowed by 20 to
# 110 ps on the A0 bank get that much more setup uncertainty here than
# sign-off gives them: the lock buffer, the tag write buffer with its clock
# gates and bypass, the tag macros, the output queue and its credits, the
# grant table, and the pipeline's stage-M registers and vacate and pass
# flags. The stage-X and skid input registers, which the forward slowed by
# less than 15 ps and whose paths start at the request pins, keep sign-off's.
set b0_reserve_cells [get_cells -quiet {u_lock_buffer* u_tags.g_buffer* u_tags.buffer_valid* u_tags.bypass_*
  u_tags.pending_touch* u_pipe.credits* u_pipe.queue* u_pipe.table_* u_pipe.t_* u_pipe.m_kind* u_pipe.m_grant*
  u_pipe.x_vacate* u_pipe.skid_vacate* u_pipe.skid_passed* u_pipe.event_pulse*}]
set_clock_uncertainty -setup 126 [get_pins -of_objects $b0_reserve_cells -filter "name == CLK"]
set_clock_uncertainty -setup 126 [get_pins -of_objects [get_cells -quiet u_tags.g_way*.u_tag.u_macro] -filter "name == clk"]
