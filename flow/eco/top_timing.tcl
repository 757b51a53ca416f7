# setup and hold of the top in every mode at SS and FF, worst paths through the nets an ECO touched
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

# Sign-off's parasitics where they are given, else the flow's extraction
# of the database, which sign-off's own can differ from by a few ps.
if {$::env(ECO_SPEF_DIR) eq ""} {
  set spef [file rootname $::env(ECO_REPORT)].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    dict set spefs $corner $spef
  }
} else {
  foreach corner $corners {
    dict set spefs $corner [file join $::env(ECO_SPEF_DIR) $corner.spef]
  }
}
foreach corner $corners {
  puts "parasitics $corner: [dict get $spefs $corner]"
  read_spef -name $corner [dict get $spefs $corner]
}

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

# touched nets that this database has
set nets {}
set file [open $::env(ECO_TOUCHED)]
foreach name [split [string trim [read $file]] \n] {
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if {$net eq ""} {
    set net [get_nets -quiet $name]
  }
  if {$net ne ""} {
    lappend nets $net
  }
}
close $file
puts "touched nets: [llength $nets] of this database"

proc worst {side scene args} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack {*}$args]
  set best {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    if {$best eq {} || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$best eq {}} {
    return [list nan none]
  }
  return $best
}

set report [open $::env(ECO_REPORT) w]
puts $report [format "%-12s %-6s %10s %10s  %s" scene side design eco "eco endpoint"]
foreach scene $scenes {
  foreach side {max min} {
    lassign [worst $side $scene] design
    lassign [worst $side $scene -through $nets] eco endpoint
    set line [format "%-12s %-6s %10.1f %10.1f  %s" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
      $design $eco $endpoint]
    puts $report $line
    puts $line
  }
}
close $report

# worst paths through the change, at SS for setup and FF for hold
report_checks -path_delay max -through $nets -scenes func_SS -group_path_count 6 -format end -digits 1
report_checks -path_delay max -through $nets -scenes func_SS -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -through $nets -scenes func_FF -group_path_count 6 -format end -digits 1
report_checks -path_delay min -through $nets -scenes func_FF -digits 1 -fields {fanout cap slew}
