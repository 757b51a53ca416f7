# timing of one stage at both corners, in a session of its own
define_corners slow fast
foreach library $::env(BANK_SLOW_LIBERTY) {
  read_liberty -corner slow $library
}
foreach library $::env(BANK_FAST_LIBERTY) {
  read_liberty -corner fast $library
}
read_db $::env(BANK_STAGE_DB)
if {$::env(BANK_CLOCK_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(BANK_REPORT_SDC)
if {$::env(BANK_CLOCK_BUILT)} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(BANK_SPEF)]} {
  read_spef $::env(BANK_SPEF)
} elseif {$::env(BANK_GLOBAL_ROUTE) == 2} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
} elseif {$::env(BANK_GLOBAL_ROUTE)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# summary
puts "summary"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

# worst paths by start and end point
report_checks -path_delay max -corner slow -group_path_count 40 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 20 -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1 -fields {fanout cap slew}

# stage-M lock paths, which must keep 100 ps for the B0 forwarding
set lock_pins [get_pins -quiet -of_objects [get_cells $::env(BANK_STAGE_M)] -filter "direction == input"]
set lock_data [lsearch -all -inline -regexp [lmap pin $lock_pins {get_full_name $pin}] {/(D|SI)$}]
if {[llength $lock_data]} {
  puts "stage M paths"
  report_checks -path_delay max -corner slow -to [get_pins $lock_data] -group_path_count 20 -format end -digits 1
  report_checks -path_delay max -corner slow -to [get_pins $lock_data] -digits 1
}
