# setup and hold of a bank database in every mode at the corners given,
# with one parasitics file for each corner
set corners $::env(ECO_CORNERS)
set modes $::env(ECO_MODES)
set libraries {}
foreach corner $corners {
  foreach library $::env(ECO_LIBERTY_$corner) {
    if {[lsearch -exact $libraries $library] < 0} {
      read_liberty $library
      lappend libraries $library
    }
  }
}
read_db $::env(ECO_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
foreach corner $corners {
  read_spef -name $corner [string map [list CORNER $corner] $::env(ECO_SPEF)]
}

# Every mode's SDC is read once its scenes exist, since the port budgets
# follow the built tree.
set scenes {}
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env(ECO_LIBERTY_$corner) -spef $corner
    lappend scenes ${mode}_$corner
  }
  set ::clock_tree_built 1
  read_sdc -mode $mode [file join $::env(ECO_SDC_DIR) $mode.sdc]
  set_propagated_clock [all_clocks]
}

proc worst {side scene {pins {}}} {
  set to [expr {[llength $pins] ? [list -to $pins] : {}}]
  set worst {}
  foreach path [find_timing_paths -path_delay $side -scenes $scene {*}$to -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq {} ? "none" : [format %.1f $worst]}]
}

puts "scene            setup_ps  hold_ps"
foreach scene $scenes {
  puts [format "%-16s %8s %8s" $scene [worst max $scene] [worst min $scene]]
}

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

if {[info exists ::env(ECO_GROUPS)]} {
  puts [format "%-20s %s" group [join $scenes " "]]
  dict for {group patterns} $::env(ECO_GROUPS) {
    set pins [endpoints $patterns]
    set row {}
    foreach scene $scenes {
      lappend row "[worst max $scene $pins]/[worst min $scene $pins]"
    }
    puts [format "%-20s %s" $group [join $row " "]]
  }
}

# paths through the forward, whose nets are named eco_*
set eco_pins [get_pins -quiet -of_objects [get_nets -quiet eco_*] -filter "direction == output"]
if {[llength $eco_pins]} {
  foreach scene $scenes {
    puts "through the ECO gates, $scene"
    report_checks -path_delay max -scenes $scene -through $eco_pins -group_path_count 8 -format end -digits 1
    report_checks -path_delay min -scenes $scene -through $eco_pins -group_path_count 4 -format end -digits 1
  }
  report_checks -path_delay max -scenes [lindex $scenes 0] -through $eco_pins -digits 1 -fields {fanout cap slew}
}
foreach scene $scenes {
  puts "worst paths, $scene"
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end -digits 1
}
