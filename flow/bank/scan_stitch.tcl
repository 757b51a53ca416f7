# scan chain stitch by location
# The west half of the flops forms chain 0 and the east half chain 1. Each
# chain runs up and down strips 10 um wide, so it starts and ends near the
# channel edge where scan_in and scan_out sit.
set block [ord::get_db_block]
set chain_count $::env(BANK_SCAN_CHAINS)
set strip [expr {10 * [$block getDbUnitsPerMicron]}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] [$inst getName] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # serpentine order, north in even strips and south in odd ones
  set ordered {}
  set left [lindex $members 0 0]
  foreach member $members {
    set index [expr {([lindex $member 0] - $left) / $strip}]
    dict lappend strips $index $member
  }
  foreach index [lsort -integer [dict keys $strips]] {
    set column [lsort -integer -index 1 [dict get $strips $index]]
    if {$index % 2} {
      set column [lreverse $column]
    }
    lappend ordered {*}$column
  }
  unset strips

  # The chain ends in the flop nearest its scan_out pin, so that the output
  # path in functional mode stays within the port budget. A chain must not
  # end on a synchronizer's first stage.
  set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest -1
  set best 0
  set index 0
  foreach member $ordered {
    set distance [expr {abs([lindex $member 0] - $pin_x) + abs([lindex $member 1] - $pin_y)}]
    if {![string match $::env(BANK_SYNC_FIRST_STAGE) [lindex $member 2]] && ($nearest < 0 || $distance < $best)} {
      set nearest $index
      set best $distance
    }
    incr index
  }
  if {$nearest < 0} {
    utl::error FLW 909 "Chain $chain holds only synchronizer first stages."
  }
  set ordered [concat [lreplace $ordered $nearest $nearest] [list [lindex $ordered $nearest]]]

  # scan_in to the first flop, QN to SI along the chain
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach member $ordered {
    set inst [lindex $member 3]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # last QN to scan_out, in place of the tie that the netlist holds there
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [$old getBTermCount] == 0 && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0 && [$old getBTermCount] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  utl::info FLW 905 "Chain $chain: [llength $ordered] flops, last [lindex $ordered end 2]."
}
