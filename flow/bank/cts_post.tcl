# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
source $::env(BANK_FLOW)/macro_clocks.tcl
estimate_parasitics -placement
repair_timing_helper {*}$::bank_repair_args
detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
