# The limit is the tightest set_max_transition -clock_path in the level's
# SDC files. It is applied to the trees of every clock.
set name $::env(CHECK_NAME)
set limits {}
foreach sdc $::env(SLEW_SDC_FILES) {
  if {![file exists $sdc]} {
    puts "FAIL $name: no SDC $sdc"
    exit 1
  }
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match "*-clock_path*" $arguments]} {
      if {![regexp {(?:^|\s)(\d+(?:\.\d*)?)(?:\s|$)} $arguments -> value]} {
        puts "FAIL $name: unread limit in $sdc: $line"
        exit 1
      }
      lappend limits $value
    }
  }
  close $file
}
if {[llength $limits] == 0} {
  puts "N/A $name $::env(FLAT_MODE): no SDC of this level sets set_max_transition -clock_path, so the clock tree has no slew limit of its own"
  exit 0
}
set limit [tcl::mathfunc::min {*}$limits]

source [file join [file dirname [info script]] flat_design.tcl]
set mode $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
if {$unannotated + $partial > 0} {
  puts "FAIL $name $mode: $annotation_text"
}

# every pin of the tree, from the clock sources through buffers, inverters,
# gates and muxes down to the clock pins of registers, macros and banks
set tree {}
set frontier {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend frontier $source
  }
}
while {[llength $frontier]} {
  set next {}
  foreach pin $frontier {
    set pin_name [get_full_name $pin]
    if {[dict exists $tree $pin_name]} {
      continue
    }
    dict set tree $pin_name $pin
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_name [get_full_name $load]
        if {[dict exists $tree $load_name]} {
          continue
        }
        dict set tree $load_name $load
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[get_property $load is_register_clock] && ![string match $::env(CLOCK_GATE_CELLS) $master]} {
          continue
        }
        set end 0
        foreach pattern $::env(CLOCK_END_CELLS) {
          if {[string match $pattern $master]} {
            set end 1
          }
        }
        if {$end} {
          continue
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend next $output
        }
      }
    }
  }
  set frontier $next
}

set over 0
foreach corner $corners {
  set worst 0.0
  set worst_pin ""
  dict for {pin_name pin} $tree {
    sta::redirect_string_begin
    report_slews -corner $corner -digits 2 $pin
    set report [sta::redirect_string_end]
    set values [regexp -all -inline {\d+\.\d+} $report]
    if {[llength $values] == 0} {
      puts "FAIL $name: unread slew at $pin_name: $report"
      exit 1
    }
    set slew [tcl::mathfunc::max {*}$values]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 20} {
        puts [format "over: %s %.1f ps at %s in %s" $pin_name $slew $corner $mode]
      }
    }
  }
  puts "[expr {$worst <= $limit ? "PASS" : "FAIL"}] [format "%s: clock-tree slew in %s at %s worst %.1f ps at %s over %d pins, limit %s ps" \
    $name $mode $corner $worst $worst_pin [dict size $tree] $limit]"
}
