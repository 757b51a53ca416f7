# SRAM clock pins on the nearest leaf of their own clock
# Only flops below the SRAM's own clock net are candidates, so that no SRAM
# moves behind a clock gate that it was not behind.
set block [ord::get_db_block]

proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
          lappend queue $out
        }
      }
    }
  }
  return $nets
}

foreach entry $::bank_sram_clocks {
  lassign $entry inst root
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      set flop [$iterm getInst]
      if {[$iterm getMTerm] eq [[$flop getMaster] findMTerm CLK] && [[$flop getMaster] isSequential]} {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      }
    }
  }
  if {$best eq ""} {
    set best $root
  }
  $pin connect $best
  utl::info FLW 910 "[$inst getName] clk on [$best getName]"
}

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
