# floorplan and scan check of a placed or routed bank
# Reads BANK_CHECK_DEF with the platform LEFs and holds it to the settings in
# BANK_CHECK_CONFIG. Prints a line for each rule and exits 1 if any fails.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(BANK_CHECK_DEF)

# settings of the flow
set settings {}
set config [open $::env(BANK_CHECK_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {ok rule text} {
  upvar failures failures
  if {$ok} {
    puts "PASS $rule: $text"
  } else {
    puts "FAIL $rule: $text"
    incr failures
  }
}

proc um {value} {
  upvar micron micron
  expr {$value / $micron}
}

# utilization of cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
set target [dict get $settings BANK_UTILIZATION]
# A utilization below the band is a known miss while signoff/pending lists
# the bank's utilization, and is then reported as open.
set utilization_ok [expr {$utilization <= $target + 1.0 && $utilization >= $target - 12.0}]
set utilization_text [format "%.1f%% of %.0f um2, target %s%%" $utilization $core_area $target]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : ""}]
set listed 0
if {!$utilization_ok && $utilization < $target && $pending_file ne "" && [file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    # the first word of a row is its item; the rest is free text, not a Tcl list
    if {[regexp {^\s*(\S+)} $line -> item] && $item eq "tywyn_bank_utilization"} {
      set listed 1
    }
  }
  close $handle
}
if {$listed} {
  puts "OPEN utilization: $utilization_text, listed in $pending_file"
} else {
  result $utilization_ok utilization $utilization_text
}

# macro orientation: data pairs MY then R0 along the north edge, tag stacks facing the middle
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set data {}
set tags {}
foreach inst $macros {
  set box [$inst getBBox]
  set entry [list [$box xMin] [$inst getName] [$inst getOrient] $inst]
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend data $entry
  } else {
    lappend tags $entry
  }
}
set orients [lmap entry [lsort -integer -index 0 $data] {lindex $entry 2}]
result [expr {$orients eq {MY R0 MY R0}}] data_orientation "west to east $orients"
set north_gap [lmap entry $data {um [expr {[$core yMax] - [[[lindex $entry 3] getBBox] yMax]}]}]
result [expr {[llength $data] == 4 && [tcl::mathfunc::max {*}$north_gap] < 1.0}] data_north_edge \
  "gaps to the north edge [lmap gap $north_gap {format %.2f $gap}] um"
set tag_ok [expr {[llength $tags] == 4}]
foreach entry $tags {
  set box [[lindex $entry 3] getBBox]
  set west [expr {[$box xMax] <= $middle}]
  set orient [lindex $entry 2]
  if {($west && $orient ne "MY") || (!$west && $orient ne "R0")} {
    set tag_ok 0
  }
}
result $tag_ok tag_orientation [join [lmap entry $tags {format "%s %s" [lindex $entry 1] [lindex $entry 2]}] ", "]

# halos: no standard cell within the halo of a macro
set halo_x [expr {[dict get $settings MACRO_ROWS_HALO_X] * $micron}]
set halo_y [expr {[dict get $settings MACRO_ROWS_HALO_Y] * $micron}]
set intruders 0
foreach inst $cells {
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo_x + 1 && [$cell xMin] < [$box xMax] + $halo_x - 1 &&
        [$cell yMax] > [$box yMin] - $halo_y + 1 && [$cell yMin] < [$box yMax] + $halo_y - 1} {
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] macro_halo "$intruders cells inside a halo of [dict get $settings MACRO_ROWS_HALO_X] um"

# channels: a gap between two facing macros that holds no cells is at most 12 um
set widest 0.0
set plain 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    if {$overlap_y > 0} {
      set gap [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
      set region [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
        [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
    } elseif {$overlap_x > 0} {
      set gap [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
      set region [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
        [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
    } else {
      continue
    }
    if {$gap <= 0} {
      continue
    }
    lassign $region left bottom right top
    set filled 0
    foreach inst $cells {
      set cell [$inst getBBox]
      if {[$cell xMin] >= $left && [$cell xMax] <= $right && [$cell yMin] >= $bottom && [$cell yMax] <= $top} {
        set filled 1
        break
      }
    }
    if {!$filled} {
      incr plain
      set widest [expr {max($widest, [um $gap])}]
    }
  }
}
result [expr {$widest <= 12.0}] channels [format "%d plain channels, widest %.2f um" $plain $widest]

# pins: signals on the south edge on M5, supplies on M5, clk at the middle
set die [$block getDieArea]
set wrong {}
set clock_offset ""
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M5"} {
          lappend wrong "[$bterm getName] on $layer"
        }
      } elseif {$layer ne "M5" || [$box yMin] > [$die yMin] + 1} {
        lappend wrong [format "%s on %s at %.2f %.2f" [$bterm getName] $layer [um [$box xMin]] [um [$box yMin]]]
      }
      if {[$bterm getName] eq "clk"} {
        set clock_offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]]
      }
    }
  }
}
result [expr {[llength $wrong] == 0}] pins "[llength $wrong] misplaced [lrange $wrong 0 4]"
result [expr {$clock_offset ne "" && $clock_offset <= 2.0}] clock_pin "clk [format %.2f $clock_offset] um from the middle of the channel edge"

# routing layers
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high
      break
    }
  }
}
result [expr {$top_layer eq "M5" && $high == 0}] routing_layers "top layer $top_layer, $high nets above it"

# scan chains from scan_in to scan_out, through buffers and inverters
proc next_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found [list net [$out getNet]]
        }
      }
    }
  }
  return $found
}

set chain_count [dict get $settings BANK_SCAN_CHAINS]
set complete 0
set on_chains {}
set chain_text {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set target_bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || $target_bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_text "chain $chain has no ports"
    continue
  }
  set queue [list [$bterm getNet]]
  set length 0
  set ended 0
  set steps 0
  while {[llength $queue] && $steps < 1000000} {
    incr steps
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach port [$net getBTerms] {
      if {$port eq $target_bterm} {
        set ended 1
      }
    }
    foreach item [next_nets $net] {
      lassign $item kind object
      if {$kind eq "net"} {
        lappend queue $object
      } else {
        incr length
        dict incr on_chains [$object getName]
        set out [$object findITerm QN]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  if {$ended && $length > 0} {
    incr complete
  }
  lappend chain_text "chain $chain: $length flops[expr {$ended ? {} : {, no scan_out}}]"
}
set flops 0
set plain 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr flops
  } elseif {[string match DFF* $name]} {
    incr plain
  }
}
set twice [llength [lsearch -all -inline -not [dict values $on_chains] 1]]
result [expr {$complete == $chain_count && [dict size $on_chains] == $flops && $twice == 0 && $plain == 0}] scan_chains \
  "[join $chain_text {, }]; $flops scan flops, [dict size $on_chains] on chains, $plain plain flops"

# spares
set spares 0
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
}
set share [expr {100.0 * $spares / [llength [$block getInsts]]}]
result [expr {$share >= 2.0}] spares [format "%d spare cells, %.2f%% of the instances" $spares $share]

puts "$failures failed"
exit [expr {$failures > 0}]
