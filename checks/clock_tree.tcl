source [file join [file dirname [info script]] flat_design.tcl]

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Insertion delay and skew are figures of the tree itself, so they are read
# at SS without the OCV derates, which timing counts separately.
unset_timing_derate

set clock_port [get_ports $::env(CLOCK_PORT)]
set start [get_property $clock_port arrival_max_rise]

# sinks are the clock pins of registers and macros, not those of the clock gates
set sinks {}
foreach pin [all_registers -clock [get_clocks $::env(CLOCK_NAME)] -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match $::env(CLOCK_GATE_CELLS) $cell]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    puts "FAIL $name: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  lappend sinks [list [get_full_name $pin] [expr {$arrival - $start}]]
}
if {[llength $sinks] == 0} {
  puts "FAIL $name: no register or macro clock pin on $::env(CLOCK_NAME)"
  exit 1
}
set sinks [lsort -real -index 1 $sinks]
lassign [lindex $sinks 0] first_pin first
lassign [lindex $sinks end] last_pin last

proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

set corner [lindex $::env(FLAT_CORNERS) 0]
set unit "ps at $corner without derates, from $::env(CLOCK_PORT)"
if {$unannotated + $partial > 0} {
  puts "FAIL $name: $annotation_text"
}

if {$::env(FLAT_TOP) eq "tywyn_bank"} {
  verdict [expr {$last - $first <= $::env(BANK_SKEW_LIMIT)}] \
    [format "%s: bank skew %.1f ps over %d sinks (%.1f at %s to %.1f at %s, %s), limit %s ps" \
      $name [expr {$last - $first}] [llength $sinks] $first $first_pin $last $last_pin $unit $::env(BANK_SKEW_LIMIT)]
  exit
}

verdict [expr {$last <= $::env(INSERTION_LIMIT)}] \
  [format "%s: insertion delay %.1f %s to %s, limit %s ps" $name $last $unit $last_pin $::env(INSERTION_LIMIT)]
verdict [expr {$last - $first <= $::env(SKEW_LIMIT)}] \
  [format "%s: skew across the hierarchy %.1f ps over %d sinks (%.1f at %s to %.1f at %s), limit %s ps" \
    $name [expr {$last - $first}] [llength $sinks] $first $first_pin $last $last_pin $::env(SKEW_LIMIT)]

# each bank's own spread, inside the flat tree
foreach bank $banks {
  set inside [lsearch -all -inline -glob -index 0 $sinks "$bank/*"]
  if {[llength $inside] == 0} {
    puts "FAIL $name: no clock sink inside $bank"
    continue
  }
  set low [lindex $inside 0 1]
  set high [lindex $inside end 1]
  verdict [expr {$high - $low <= $::env(BANK_SKEW_LIMIT)}] \
    [format "%s: skew within %s %.1f ps over %d sinks (%.1f to %.1f %s), limit %s ps" \
      $name $bank [expr {$high - $low}] [llength $inside] $low $high $unit $::env(BANK_SKEW_LIMIT)]
}
