# repair prices of the layout tool at the top
# The top's channel is about a third full, so repair may spend area on
# period well beyond the tool's default price, and it keeps closing the
# ends within reach where the crossbar loops stay missed.
set_opt_config -area_per_period 20 -close_reachable 1
