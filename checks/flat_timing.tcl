source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The banks' SDC doubles the derate of the macros, which have only a typical
# view, and the flat run must do the same.
foreach macro {fakeram_256x128 fakeram7_64x28} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

if {$unannotated + $partial > 0} {
  puts "FAIL $name $mode: $annotation_text"
}

# block-level slack figures from each level's sign-off report, where one exists
set levels {}
foreach report $::env(LEVEL_REPORTS) {
  if {![file exists $report]} {
    continue
  }
  set file [open $report]
  set text [read $file]
  close $file
  set figures {}
  foreach {match key value} [regexp -all -inline {"(\w+_slack_\w+_ns)"\s*:\s*(-?[0-9.eE+-]+)} $text] {
    dict set figures $key $value
  }
  dict set levels [file tail [file dirname $report]] $figures
}

proc level_figures {levels key} {
  set text {}
  dict for {level figures} $levels {
    if {[dict exists $figures $key]} {
      lappend text [format "%s %.1f ps" $level [expr {1000.0 * [dict get $figures $key]}]]
    }
  }
  if {[llength $text] == 0} {
    return "no block-level figure"
  }
  return [join $text ", "]
}

foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -corner $corner -format slack_only -digits 3
    set report [sta::redirect_string_end]
    set slacks [lmap {match value} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $report] {set value}]
    if {[llength $slacks] == 0} {
      puts "FAIL $name: no timed path for $mode $check at $corner"
      continue
    }
    set slack [tcl::mathfunc::min {*}$slacks]
    set key ${check}_slack_${mode}_${corner}_ns
    set text [format "%s: flat %s %s at %s worst slack %.1f ps (levels alone: %s)" \
      $name $mode $check $corner $slack [level_figures $levels $key]]
    puts "[expr {$slack >= 0 ? "PASS" : "FAIL"}] $text"
    if {$slack < 0} {
      report_checks -path_delay $delay -corner $corner -group_path_count 5 -format end -digits 1
      report_checks -path_delay $delay -corner $corner -digits 1
    }
  }
}
