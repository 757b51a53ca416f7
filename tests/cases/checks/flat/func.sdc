create_clock -name clk -period 851 [get_ports clk]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [all_outputs]

# a clock-path slew limit that the weak buffers of the late chain break
set_max_transition -clock_path 10 [get_clocks clk]
