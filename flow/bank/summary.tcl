# cell figures of one stage
read_db $::env(BANK_STAGE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

set cells 0
set slvt 0
set spares 0
set hold 0
set taps 0
set fill 0
set area 0.0
set stage_m_spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set area [expr {$area + $cell_area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr taps
    set area [expr {$area + $cell_area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    incr fill
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
  if {[string match hold* [$inst getName]]} {
    incr hold
  }
}
puts [format "core %.3f x %.3f um" [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}]]
puts [format "utilization %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $area / $core_area}]]
puts [format "cells %d, SLVT %d (%.1f%%), taps %d, fill %d" $cells $slvt [expr {100.0 * $slvt / $cells}] $taps $fill]
puts [format "spares %d (%.1f%% of %d instances), hold buffers %d" $spares \
  [expr {100.0 * $spares / ($cells + $taps + 8)}] [expr {$cells + $taps + 8}] $hold]

# stage-M spares within 20 um of the lock buffer's centre
set sum_x 0
set sum_y 0
set found 0
foreach inst [$block getInsts] {
  if {[string match $::env(BANK_STAGE_M) [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr found
  }
}
set centre_x [expr {$sum_x / $found}]
set centre_y [expr {$sum_y / $found}]
set near {}
foreach inst [$block getInsts] {
  if {[string match spare_m_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    if {hypot($x - $centre_x, $y - $centre_y) <= 20 * $micron} {
      dict incr near [[$inst getMaster] getName]
    }
  }
}
puts "stage-M spares within 20 um: $near"
