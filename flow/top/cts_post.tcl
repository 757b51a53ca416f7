if {[info exists ::env(TOP_TOOL_SETTINGS)]} {
    source $::env(TOP_TOOL_SETTINGS)
}

# port budgets and latencies follow the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
source [file join [file dirname [info script]] .. vt_recover.tcl]
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
