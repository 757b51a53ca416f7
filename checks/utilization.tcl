source [file join [file dirname [info script]] layout.tcl]

# cells, taps and macros over the core, without fill and decap cells
set used 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / ($micron * $micron)}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / ($micron * $micron)}]
set utilization [expr {100.0 * $used / $core_area}]
set target $::env(UTILIZATION_TARGET)
set band $::env(UTILIZATION_BAND)

# The specification sets the routed bank at its target: more does not route,
# and less leaves the bank larger than planned.
set text [format "%s: utilization %.2f%% (%.0f um2 of cells, taps and macros, of which %.0f um2 macros, over a core of %.0f um2), target %s%% (%s%% to %s%%)" \
  $::env(CHECK_NAME) $utilization $used $macro_area $core_area $target [expr {$target - $band}] $target]
if {$utilization <= $target && $utilization >= $target - $band} {
  puts "PASS $text"
} else {
  puts "FAIL $text"
}
