# repair prices of the layout tool
# The bank has room below its utilization target, so repair may spend area
# on period well beyond the tool's default price, and it keeps closing the
# ends within reach where the worst one stays missed.
set_opt_config -area_per_period 20 -close_reachable 1
