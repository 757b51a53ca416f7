# earlier SRAM clocks
# The tree builder clocks the SRAMs with the registers. Their inputs need
# 50 ps of hold, which took five or more hold buffers an input, and these lay
# on the setup paths into the SRAMs. Each SRAM's own leaf buffer is therefore
# driven from the net higher up the tree whose arrival puts the SRAM closest to
# BANK_SRAM_CLOCK_LEAD before the registers' median, and buffers left without
# loads are taken out. The lead trades hold buffers against the skew limit.
set block [ord::get_db_block]
estimate_parasitics -placement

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

# a second pass mends the SRAMs whose new driver stands far off
set moved 0
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set moves {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk"] {
    set leaf_net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $leaf_net -filter "direction == input"]] != 1} {
      continue
    }
    set leaf [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == output"]]
    set leaf_input [get_pins -of_objects $leaf -filter "direction == input"]
    set leaf_delay [expr {[get_property $pin arrival_max_rise] - [get_property $leaf_input arrival_max_rise]}]

    # walk up the tree to the net whose driver is closest to the aim
    set best [get_nets -of_objects $leaf_input]
    set best_error [expr {abs([get_property $leaf_input arrival_max_rise] + $leaf_delay - $target)}]
    set net $best
    while {1} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set error [expr {abs([get_property $driver arrival_max_rise] + $leaf_delay - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
      set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      if {[llength $inputs] != 1} {
        break
      }
      set net [get_nets -of_objects $inputs]
    }
    if {$best ne [get_nets -of_objects $leaf_input]} {
      lappend moves [list [sta::sta_to_db_pin $leaf_input] [sta::sta_to_db_net $best]]
    }
  }

  foreach move $moves {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
  }
  incr moved [llength $moves]
}

# buffers left without loads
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
utl::info FLW 915 [format "SRAM leaf buffer moves up the tree: %d, aim %.1f ps, registers' median %.1f ps, buffers removed %d." \
  $moved $target $median $removed]
