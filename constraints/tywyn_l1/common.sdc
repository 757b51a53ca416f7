# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# drivers and loads
# the cores, the miss unit and the fabric drive each port from a register
# behind a repeated wire, modelled as a BUFx4, and the chip's clock spine
# ends in a BUFx8 at each clock port. The hand-off timing views are written
# without drivers, since a view would count them into every arc.
set data_inputs [get_ports -filter "direction == input" {core_* mu_* ahb_* rst_n hresetn scan_in* scan_en test_mode}]
if {![info exists ::env(TOP_SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk hclk}]
}

# every output drives a register input in the next block over about 20 um
# of wire, 4 fF in all
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# core ports
set core_inputs [get_ports -filter "direction == input" core_*]
set core_outputs [get_ports -filter "direction == output" core_*]
set_input_delay {*}$clk_outside -max 380 $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set_output_delay {*}$clk_outside -max 380 $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

# miss-unit link
set link_inputs [get_ports -filter "direction == input" mu_*]
set link_outputs [get_ports -filter "direction == output" mu_*]
set_input_delay {*}$clk_outside -max 425 $link_inputs
set_input_delay {*}$clk_outside -min 0 $link_inputs
set_output_delay {*}$clk_outside -max 425 $link_outputs
set_output_delay {*}$clk_outside -min 0 $link_outputs

# AHB-Lite slave and the fabric reset
set ahb_budget 1000
set ahb_inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$hclk_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# scan chains, bank chains and the top's clk chains on clk, the last on hclk
set scan_budget [expr {0.3 * $clk_period}]
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < 18} {incr bit} {
    lappend clk_scan_in "scan_in\[$bit\]"
    lappend clk_scan_out "scan_out\[$bit\]"
}
set clk_scan_inputs [get_ports $clk_scan_in]
set clk_scan_outputs [get_ports $clk_scan_out]
set_input_delay {*}$clk_outside -max $scan_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set hclk_scan_budget [expr {0.3 * $hclk_period}]
set_input_delay {*}$hclk_outside -max $hclk_scan_budget [get_ports {scan_in[18]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$hclk_outside -max $hclk_scan_budget [get_ports {scan_out[18]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[18]}]
if {$test_ports_free} {
    set_input_delay {*}$clk_outside -max $scan_budget [get_ports {scan_en test_mode}]
    set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en test_mode}]
}

# crossings
set crossing_bound 851

# In functional mode rst_n is asynchronous and enters only the reset
# synchronizer, so its path is bounded to one core cycle and has no hold
# check. In test modes the tester drives it as a clk input that bypasses
# the synchronizer.
if {$reset_async} {
    set_input_delay -clock clk 0 [get_ports rst_n]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
} else {
    set_input_delay {*}$clk_outside -max $scan_budget [get_ports rst_n]
    set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]

    # the hclk side still reads rst_n through its own synchronizer, so that
    # crossing is bounded like hresetn's, from the tester's input delay
    set_max_delay [expr {$scan_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks hclk]
    set_false_path -hold -from [get_ports rst_n] -to [get_clocks hclk]
}

# hresetn also enters a clk synchronizer, which reads it asynchronously.
# Its bound counts from the fabric's input delay.
set_max_delay [expr {$ahb_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

# The register interface crosses from hclk to clk by a four-phase request
# through a synchronizer, and the address and write data stay unchanged
# for the whole handshake, so these paths are bounded to one core cycle,
# below the synchronizer's latency, and have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The address phase (word and write) is captured at least one hclk cycle
# before the request rises, so the read multiplexer that it selects has
# that cycle more.
set address_phase [get_cells {u_ahb_regs.word* u_ahb_regs.write*}]
set_max_delay [expr {$hclk_period + $crossing_bound}] -ignore_clock_latency -from $address_phase -to [get_clocks clk]

# The acknowledge returns through a synchronizer in hclk with the read
# data held behind it, and the core-domain reset reaches the slave through
# one too. They have the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
