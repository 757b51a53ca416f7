# setup at SS before or after an ECO, with the parasitics that the stage has
foreach library $::env(ECO_LIBERTY) {
  read_liberty $library
}
read_db $::env(ECO_DB)
if {$::env(ECO_CLOCK_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(ECO_SDC)
if {$::env(ECO_CLOCK_BUILT)} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  read_spef $::env(ECO_SPEF)
} elseif {$::env(ECO_PARASITICS) eq "extract"} {
  # the extraction reaches timing through its own SPEF
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef [file rootname $::env(ECO_DB)].spef
  read_spef [file rootname $::env(ECO_DB)].spef
} elseif {$::env(ECO_PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "summary"
report_worst_slack -max -digits 1
report_tns -max -digits 1

# endpoint groups by cell name: data pins, clock-gate enables and macro inputs
proc endpoints {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"] {
      if {[regexp {/(D|ENA|ce_in|we_in|addr_in\[\d+\]|wd_in\[\d+\])$} [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set groups $::env(ECO_GROUPS)
dict for {group patterns} $groups {
  set pins [endpoints $patterns]
  puts "group $group: [llength $pins] endpoints"
  report_checks -path_delay max -to $pins -group_path_count 5 -format end -digits 1
}
dict for {group patterns} $groups {
  puts "worst path, $group"
  report_checks -path_delay max -to [endpoints $patterns] -digits 1 -fields {fanout cap slew}
}

# paths through the change, whose nets are named eco_*
set eco_pins [get_pins -quiet -of_objects [get_nets -quiet eco_*] -filter "direction == output"]
if {[llength $eco_pins]} {
  puts "through the ECO gates: [llength $eco_pins] outputs"
  report_checks -path_delay max -through $eco_pins -group_path_count 12 -format end -digits 1
  report_checks -path_delay max -through $eco_pins -digits 1 -fields {fanout cap slew}
}
