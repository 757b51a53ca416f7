# buffers between ports and logic
# The placement step buffers the ports, but later repairs can take such a
# buffer away again, so that a port meets a flop or a gate directly (rst_n
# and scan_out[18] at the routed top of 2b48ef5, req_wdata[21] after the
# bank's repair at global route, and the bank's scan_out pins, which the
# stitch joins to a flop's functional net). Each signal port whose
# net reaches anything other than one buffer gets a buffer of its own
# beside its pin: an input's loads move behind the new buffer, and an
# output is driven by it alone. A port whose net reaches only buffers and
# inverters is left as it is. The caller legalizes and routes the change.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
if {$master eq "NULL"} {
  utl::error FLW 930 "No port buffer cell $::env(PORT_BUFFER_CELL)."
}

proc port_buffer_is_buffer {iterm} {
  set master [[$iterm getInst] getMaster]
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set logic 0
  foreach iterm $iterms {
    if {![port_buffer_is_buffer $iterm]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set io [$bterm getIoType]
  if {$io ne "INPUT" && $io ne "OUTPUT"} {
    continue
  }
  # the pin's place, drawn into the core
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin] + $micron, min([$core xMax] - 2 * $micron, $x))}]
  set y [expr {max([$core yMin] + $micron, min([$core yMax] - 2 * $micron, $y))}]
  set name [$bterm getName]
  set stem [regsub -all {[^A-Za-z0-9_]} $name _]
  set inst [odb::dbInst_create $block $master "port_buffer_$stem"]
  set inner [odb::dbNet_create $block "port_net_$stem"]
  set in_pin {}
  set out_pin {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set in_pin [$inst getITerm $mterm]
    } else {
      set out_pin [$inst getITerm $mterm]
    }
  }
  if {$io eq "INPUT"} {
    # port -> buffer -> every load that the port had
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    $in_pin connect $net
    $out_pin connect $inner
  } else {
    # driver and other loads keep the net; the port moves behind the buffer
    $bterm connect $inner
    $in_pin connect $net
    $out_pin connect $inner
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend added $name
}
global_connect
utl::info FLW 931 "Ports given a buffer: [llength $added] ([join $added {, }])."
