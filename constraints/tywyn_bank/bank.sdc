# clock uncertainty and derates
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the two macros have only a typical view, so their own delays get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# port groups
set request_inputs [get_ports {req_valid req_core* req_op* req_tag* req_line* req_word* req_be* req_wdata*}]
set ready_inputs [get_ports {rsp_ready gnt_ready}]
set link_ready_input [get_ports link_out_ready]
set fill_inputs [get_ports {link_in_valid link_in_buf link_in_data* link_in_last}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set outputs [all_outputs]

# drivers and loads
# Inputs are driven from channel repeaters of the top, and every output drives
# about 20 um of channel wire and one such repeater (about 5 fF). The timing
# views are written without drivers, since the view would count them into every arc.
if {![info exists ::env(BANK_SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets follow the pipeline. The bank registers every request at its
# pins (stage X) and drives every output from a flop beside its pins, so it
# keeps about 230 ps of each port path (clock to output, input or output
# buffer, 20 um of wire and setup) and the top has the rest of the cycle.
#   req_*            620 ps in: port register, bank decode, 16-input matrix
#                    arbiter, grant and 16:1 mux of the request crossbar
#   outputs          600 ps out: the response arbiter and 8:1 mux under the
#                    core's pins, the fill/evict merge slice and the register file
#   rsp_ready, gnt_ready
#                    620 ps in: each ends at one flop at the pins, as the requests do
#   link_out_ready   550 ps in: a bank output (230 ps) through the merge slice's
#                    choice and back, so the bank has 275 ps to load its link register
#   link_in_*        300 ps in: the merge slice register beside the bank
#   rst_n            300 ps in: the top's last reset flop, leaving room for the bank's reset tree
#   scan_en, scan_in 300 ps in: the top's scan_en tree, leaving room for the bank's own
# The earliest input is a top flop next to the pin (40 ps), and the top's
# capture flops need no hold time from the bank's outputs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 620 $request_inputs
set_input_delay {*}$outside -max 620 $ready_inputs
set_input_delay {*}$outside -max 550 $link_ready_input
set_input_delay {*}$outside -max 300 $fill_inputs
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -max 300 $test_inputs
set_input_delay {*}$outside -min 40 [list $request_inputs $ready_inputs $link_ready_input $fill_inputs [get_ports rst_n] $test_inputs]

set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs
