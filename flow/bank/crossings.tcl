# repeaters between the logic columns
# Repair at global route splits long wires with buffers, and some of these
# land at the top of one logic column while their load stands in the other,
# so one unbuffered wire runs down, through the band and up again. Such a
# buffer, or a load that the SRAM outputs reach from the other column, is
# moved to the top of the band between its pins, where it splits that wire.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set data {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend data [list [$inst getName] $inst]
  }
}
set data [lmap pair [lsort -dictionary -index 0 $data] {lindex $pair 1}]
set band_top [[[lindex $data 0] getBBox] yMin]
set columns {}
foreach left [list [lindex $data 0] [lindex $data 2]] right [list [lindex $data 1] [lindex $data 3]] {
  lappend columns [list [[$left getBBox] xMax] [[$right getBBox] xMin]]
}

proc bank_side {iterm band_top columns} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $band_top} {
    return -1
  }
  foreach span $columns index {0 1} {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return $index
    }
  }
  return -1
}

set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
    continue
  }
  set driver {}
  set sides {}
  set sum_x 0
  foreach iterm [$net getITerms] {
    set side [bank_side $iterm $band_top $columns]
    lappend sides $side
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$iterm isOutputSignal]} {
      set driver [list $iterm $side]
    }
  }
  if {[lsearch $sides 0] < 0 || [lsearch $sides 1] < 0 || $driver eq {} || [lindex $driver 1] < 0} {
    continue
  }
  set x [expr {$sum_x / [$net getITermCount]}]
  set x [expr {max([$core xMin] + $micron, min([$core xMax] - 2 * $micron, $x))}]
  set y [expr {$band_top - $micron}]
  set movers {}
  set driver_inst [[lindex $driver 0] getInst]
  if {![[$driver_inst getMaster] isBlock]} {
    lappend movers $driver_inst
  } else {
    foreach iterm [$net getITerms] side $sides {
      if {$side >= 0 && $side != [lindex $driver 1]} {
        lappend movers [$iterm getInst]
      }
    }
  }
  foreach inst $movers {
    if {[$inst getPlacementStatus] eq "PLACED" && ![$inst isDoNotTouch]} {
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      incr moved
    }
  }
}
utl::info FLW 917 "Cells moved to the band between the columns: $moved."
