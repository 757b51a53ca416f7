# earlier SRAM clocks
# The tree builder clocks the SRAMs with the registers. Their inputs need
# 50 ps of hold, which took five or more hold buffers an input, and these lay
# on the setup paths into the SRAMs. Each SRAM's own leaf buffer is therefore
# driven from the inner tree net whose arrival puts the SRAM closest to
# BANK_SRAM_CLOCK_LEAD before the registers' median, and buffers left without
# loads are taken out. The lead trades hold buffers against the skew limit.
#
# A net is taken only if an L-shaped path from its driver reaches the leaf
# without crossing a macro, because M2 and M4 do not pass over the macros.
# The tree builder clusters by distance alone and drove the leaves of the
# middle data pair, whose pins stand 33 um apart on either side of both
# macros, from one buffer, and that net ran round the macros at more than
# five times its span. Such a leaf is moved even where its own net is nearest the
# aim. This file runs after the clock tree and again at global route, whose
# estimates put the SRAMs' lead within 6 ps of the extracted bank's, where
# placement estimates were up to 20 ps off.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set routed [expr {[info exists ::bank_clock_routed] && $::bank_clock_routed}]
set estimate [expr {$routed ? "-global_routing" : "-placement"}]

proc bank_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bank_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# length of the shorter L-shaped path that crosses no macro, or -1
proc bank_path {from to macros} {
  lassign $from x1 y1
  lassign $to x2 y2
  foreach corner [list [list $x2 $y1] [list $x1 $y2]] {
    set clear 1
    foreach start [list $from $corner] end [list $corner $to] {
      lassign $start ax ay
      lassign $end bx by
      foreach macro $macros {
        set box [$macro getBBox]
        if {min($ax, $bx) < [$box xMax] && max($ax, $bx) > [$box xMin] &&
            min($ay, $by) < [$box yMax] && max($ay, $by) > [$box yMin]} {
          set clear 0
        }
      }
    }
    if {$clear} {
      return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    }
  }
  return -1
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

# inner nets of the free-running tree: a tree buffer drives them, tree
# buffers alone load them, and tree buffers alone lie between them and the
# clock port
#
# Nets of the tree's first four levels are left out. They span the bank or a
# large part of it, and both estimates put SRAMs hung on the root net and on
# level 1 80 to 160 ps later than the extracted wires did, and on level 3 up
# to 41 ps later.
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[regexp {^clknet_(\d+)_} [$net getName] -> level] && $level < $::env(BANK_SRAM_CLOCK_LEVEL)} {
    continue
  }
  set driver [bank_driver $net]
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  set inner 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkbuf_* [[$iterm getInst] getName]]} {
      set inner 0
    }
  }
  set up $driver
  while {$inner} {
    set up [bank_driver [[$up findITerm A] getNet]]
    if {$up eq ""} {
      break
    }
    if {![string match clkbuf_* [$up getName]]} {
      set inner 0
    }
  }
  if {$inner} {
    lappend candidates [list $net [$driver getName] [bank_center $driver]]
  }
}

# SRAM leaves, each alone on its net
set leaves {}
foreach macro $macros {
  set net [[$macro findITerm clk] getNet]
  set leaf [bank_driver $net]
  if {$leaf ne "" && [$net getITermCount] == 2} {
    lappend leaves [list [$macro getName] $leaf [[$leaf findITerm A] getNet]]
  }
}

# Each pass predicts every candidate from the delay that the SRAM's leaf now
# adds to its net's driver, corrected by 0.5 ps for each micron of path more
# or less, and the best measured net is kept at the end.
set slope 0.5
set best_nets {}
set passes 4
for {set pass 0} {$pass <= $passes} {incr pass} {
  estimate_parasitics $estimate
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set target [expr {$median - $::env(BANK_SRAM_CLOCK_LEAD)}]

  set moves {}
  foreach entry $leaves {
    lassign $entry name leaf
    set place [bank_center $leaf]
    set now [[$leaf findITerm A] getNet]
    set driver [bank_driver $now]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set extra [expr {$arrival - [get_property [get_pins [$driver getName]/Y] arrival_max_rise]}]
    set length [expr {[bank_path [bank_center $driver] $place $macros] / double($micron)}]
    set error [expr {$length < 0 ? 1e9 : abs($arrival - $target)}]
    if {![dict exists $best_nets $name] || $error < [lindex [dict get $best_nets $name] 1]} {
      dict set best_nets $name [list $now $error]
    }
    if {$length < 0} {
      lassign [bank_center $driver] x y
      set length [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($micron)}]
    }

    if {$pass == $passes} {
      set best [lindex [dict get $best_nets $name] 0]
    } else {
      set best ""
      set best_error ""
      foreach candidate $candidates {
        lassign $candidate net driver_name from
        set distance [bank_path $from $place $macros]
        if {$distance < 0} {
          continue
        }
        set guess [expr {[get_property [get_pins $driver_name/Y] arrival_max_rise] + $extra \
          + $slope * ($distance / double($micron) - $length)}]
        set error [expr {abs($guess - $target)}]
        if {$best_error eq "" || $error < $best_error} {
          set best $net
          set best_error $error
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 920 "No tree net reaches the clock leaf of $name without crossing a macro."
    }
    if {$best ne $now} {
      lappend moves [list $leaf $best]
    }
  }

  if {$routed} {
    global_route -start_incremental
  }
  foreach move $moves {
    lassign $move leaf net
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $net
  }
  if {$routed} {
    global_route -end_incremental
  }
}

# buffers left without loads
if {$routed} {
  global_route -start_incremental
}
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getITermCount] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
      break
    }
  }
}
if {$routed} {
  global_route -end_incremental
}

estimate_parasitics $estimate
set moved 0
foreach entry $leaves {
  lassign $entry name leaf first
  set net [[$leaf findITerm A] getNet]
  if {$net ne $first} {
    incr moved
  }
  utl::info FLW 918 [format "SRAM clock %s from %s, %.1f ps." $name [$net getName] \
    [get_property [get_pins $name/clk] arrival_max_rise]]
}
utl::info FLW 915 [format "SRAM leaf buffers moved: %d of %d, aim %.1f ps, registers' median %.1f ps, buffers removed %d." \
  $moved [llength $leaves] $target $median $removed]
