# repair prices of the layout tool
# The bank has room below its utilization target, so repair may spend area
# on period well beyond the tool's default price, and it keeps closing the
# ends within reach where the worst one stays missed.
set_opt_config -area_per_period 20 -close_reachable 1

# The tree builder spends skew on data paths unless a limit bounds it. The
# bank's port registers must stay within 30 ps of the mean clock arrival, so
# the whole tree is held to that. Set before the clock tree step reads it.
if {[info exists ::env(CTS_BUF_LIST)]} {
  set ::env(CTS_ARGS) [list -max_skew 30 -buf_list $::env(CTS_BUF_LIST)]
}

# Repair before routing moves no cells. With the tool's cell moves the routed
# bank came out 30 to 50 ps worse. The bank's repair hooks add these options.
set ::bank_repair_args {-skip_cell_moves}
