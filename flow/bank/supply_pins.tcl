# supply pins in pieces
# The top's drop analysis hangs a block's current on the middle of each of
# its supply pin shapes, so a strap written as one shape draws all of its
# current at the bank's middle row. Each strap is written instead as pieces
# of 1.35 um that overlap by 0.6 um, so that the current enters the top's
# grid along the whole strap, as the cells draw it. The overlap keeps the
# via of any top strap up to 0.544 um wide inside one piece, because the
# grid generator drops a via that spans two abutting pieces. The union of
# the pieces is the strap itself.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set piece [expr {round(1.35 * $micron)}]
set overlap [expr {round(0.3 * $micron)}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set shapes [lmap box [$pin getBoxes] {
      list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      set vertical [expr {$y2 - $y1 > $x2 - $x1}]
      set length [expr {$vertical ? $y2 - $y1 : $x2 - $x1}]
      set count [expr {max(1, ($length + $piece - 1) / $piece)}]
      for {set index 0} {$index < $count} {incr index} {
        set start [expr {max(0, $index * $length / $count - $overlap)}]
        set end [expr {min($length, ($index + 1) * $length / $count + $overlap)}]
        if {$vertical} {
          odb::dbBox_create $pin $layer $x1 [expr {$y1 + $start}] $x2 [expr {$y1 + $end}]
        } else {
          odb::dbBox_create $pin $layer [expr {$x1 + $start}] $y1 [expr {$x1 + $end}] $y2
        }
      }
    }
    $pin setPlacementStatus FIRM
  }
}
