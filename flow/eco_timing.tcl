# timing ECO on a routed level, timed with sign-off's own parasitics
set eco_repair_args {}
set eco_hold_args {}
if {[info exists ::env(ECO_TOOL_SETTINGS)]} {
  source $::env(ECO_TOOL_SETTINGS)
}
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set delay_cells $::env(ECO_DELAY_CELLS)
set delay_cells_per_end $::env(ECO_DELAY_CELLS_PER_END)
set reports $::env(REPORTS_DIR)

# libraries of every corner, each file read once
set corners $::env(ECO_CORNERS)
set modes $::env(ECO_MODES)
set libraries {}
foreach corner $corners {
  foreach library $::env(ECO_LIBERTY_$corner) {
    if {[lsearch -exact $libraries $library] < 0} {
      read_liberty $library
      lappend libraries $library
    }
  }
}

read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(SET_RC_TCL)

# sign-off's parasitics, one file a corner
foreach corner $corners {
  read_spef -name $corner [file join $::env(ECO_PARASITICS) $corner.spef]
}

# a scene for each mode at each corner
# Port budgets follow the built tree, so every mode's SDC is read once the
# scenes of its mode can time the clock network.
set scenes {}
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env(ECO_LIBERTY_$corner) -spef $corner
    lappend scenes ${mode}_$corner
  }
  set ::clock_tree_built 1
  read_sdc -mode $mode [file join $::env(ECO_SDC_DIR) $mode.sdc]
  set_propagated_clock [all_clocks]
}

proc cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# added and resized cells against a snapshot, as {added resized removed}
proc changes {before} {
  set added {}
  set resized {}
  dict for {name master} [cells] {
    if {![dict exists $before $name]} {
      lappend added $name
    } elseif {[dict get $before $name] ne $master} {
      lappend resized $name
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {[$::block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  return [list $added $resized $removed]
}

# endpoints under a slack in one scene, as {count worst}
proc scene_slack {side scene limit} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $limit -group_path_count 1000000] {
    if {[get_property $path slack] < $limit} {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  if {$worst eq {}} {
    set worst nan
  }
  return [list [dict size $ends] $worst]
}

proc slack_table {label} {
  set setup_total 0
  set hold_total 0
  foreach scene $::scenes {
    lassign [scene_slack max $scene 0] setup_count setup_worst
    lassign [scene_slack min $scene 0] hold_count hold_worst
    incr setup_total $setup_count
    incr hold_total $hold_count
    utl::info ECO 20 [format "%s %-12s setup %4d missed, worst %8.2f ps; hold %4d missed, worst %8.2f ps" \
      $label $scene $setup_count $setup_worst $hold_count $hold_worst]
  }
  return [list $setup_total $hold_total]
}

proc report_change {step before} {
  lassign [changes $before] added resized removed
  utl::info ECO 21 "$step: [llength $added] cells added, [llength $resized] resized, $removed removed."
  foreach name [lrange $resized 0 9] {
    utl::info ECO 35 "$step: $name from [dict get $before $name] to [[[$::block findInst $name] getMaster] getName]."
  }
}

lassign [slack_table before] setup_misses hold_misses
report_checks -path_delay min -group_path_count 10 -format end -digits 2
report_checks -path_delay max -group_path_count 10 -format end -digits 2

# a reading alone, which changes nothing
if {[info exists ::env(ECO_READ_ONLY)] && $::env(ECO_READ_ONLY)} {
  report_checks -path_delay min -group_path_count 4 -format full_clock_expanded -digits 2
  utl::info ECO 37 "reading only: $hold_misses hold and $setup_misses setup endpoint misses, summed over the scenes."
  exit
}

# fillers out, and the router told of the edits to come
set count [llength [$block getInsts]]
remove_fillers
set original [cells]
utl::info ECO 33 "fillers removed: [expr {$count - [dict size $original]}]."
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# slew and load limits
# Repair after global route can leave a long net whose driver breaks the
# slew limit at its far loads (378 ps against 320 ps on one net of the top).
# Only nets that break a limit are buffered or resized here.
set before [cells]
repair_design -slew_margin 0 -cap_margin 0
report_change "slew and load repair" $before

# Sign-off's timer reads slews on long nets up to 80 ps above this tool's
# (324 ps against 243 ps at one scan enable branch of the top), so repair
# alone cannot see them. Each pin that sign-off's last reading puts within
# the margin of its slew limit gets a stronger driver on its net.
if {[info exists ::env(ECO_SLEW_REPORTS)]} {
  set before [cells]
  set slew_pins [dict create]
  foreach path $::env(ECO_SLEW_REPORTS) {
    set report [open $path]
    foreach line [split [read $report] "\n"] {
      if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit slew slack]} {
        if {$slack * 1000.0 < $::env(ECO_SLEW_MARGIN) && (![dict exists $slew_pins $pin] || $slack < [dict get $slew_pins $pin])} {
          dict set slew_pins $pin $slack
        }
      } elseif {$line ne "" && $line ne "max slew" && ![regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] && ![regexp {^-+$} $line]} {
        utl::error ECO 40 "unread line in $path: $line"
      }
    }
    close $report
  }
  dict for {pin slack} $slew_pins {
    set driver ""
    set load [$block findITerm $pin]
    if {$load ne "NULL" && [$load getNet] ne "NULL"} {
      foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
    }
    set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
    set stronger ""
    if {[regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(\w+)$} $master -> kind vt]} {
      set stronger [expr {$kind eq "BUF" ? $::env(ECO_SLEW_BUFFER) : $::env(ECO_SLEW_INVERTER)}]_ASAP7_75t_$vt
    }
    if {$stronger eq "" || $stronger eq $master} {
      utl::warn ECO 41 [format "%s: %.1f ps of slew slack, and its driver %s is not a buffer or inverter to strengthen." \
        $pin [expr {$slack * 1000.0}] $master]
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster $stronger]
    utl::info ECO 42 [format "%s: %.1f ps of slew slack, driver %s from %s to %s." $pin [expr {$slack * 1000.0}] \
      [$driver getName] $master $stronger]
  }
  report_change "slew from sign-off" $before
}

# setup by sizing alone
if {$setup_misses > 0} {
  set before [cells]
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal {*}$eco_repair_args
  report_change "setup repair" $before
} else {
  utl::info ECO 22 "setup repair: no setup miss in any scene."
}

# endpoints under the hold margin in any scene, with their worst slack
proc hold_ends {limit} {
  set ends [dict create]
  foreach scene $::scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $limit -group_path_count 1000000] {
      set slack [get_property $path slack]
      set name [get_full_name [get_property $path endpoint]]
      if {$slack < $limit && (![dict exists $ends $name] || $slack < [dict get $ends $name])} {
        dict set ends $name $slack
      }
    }
  }
  return $ends
}

# hold at every scene, with a margin
set short [hold_ends $hold_margin]
if {[dict size $short] > 0} {
  set before [cells]
  repair_timing -hold -hold_margin $hold_margin {*}$eco_repair_args {*}$eco_hold_args
  report_change "hold repair" $before
} else {
  utl::info ECO 34 "hold repair: no endpoint under the $hold_margin ps margin in any scene."
}

# Hold repair can leave endpoints under the margin (RSZ-0064). Each gets
# delay cells right before its pin, the slowest that keeps its setup slack
# positive, or no worse where setup was already missed.
set left [hold_ends $hold_margin]
set inserted 0
set mended 0
set refused 0
dict for {name slack} $left {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::warn ECO 23 "Hold endpoint $name is a port, which gets no delay cell."
    incr refused
    continue
  }
  set hold [get_property $pin slack_min]
  set chain {}
  while {[llength $chain] < $delay_cells_per_end && $hold < $hold_margin} {
    set setup [get_property $pin slack_max]
    set taken {}
    foreach cell $delay_cells {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold]
      set new_hold [get_property $pin slack_min]
      if {$new_hold > $hold && [get_property $pin slack_max] >= min(0.0, $setup)} {
        set taken $cell
        break
      }
      remove_buffers $buffer
    }
    if {$taken eq {}} {
      break
    }
    lappend chain $taken
    set hold $new_hold
  }
  incr inserted [llength $chain]
  if {$hold >= 0} {
    incr mended
  } else {
    incr refused
  }
  utl::info ECO 24 [format "delay cells at %s: %s, hold %.2f ps from %.2f ps." $name \
    [expr {[llength $chain] ? [join $chain {, }] : "none"}] $hold $slack]
}
utl::info ECO 25 "delay cells: [dict size $left] endpoints under the margin, $inserted cells,\
  $mended of them met, $refused still missed."

# placement of the new and resized cells alone
lassign [changes $original] added resized removed
set moving [concat $added $resized]
set free [dict create]
foreach name $moving {
  dict set free $name 1
}
set held [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $free [$inst getName]]} {
    dict set held [$inst getName] [$inst getPlacementStatus]
  }
}
foreach name [dict keys $held] {
  set inst [$block findInst $name]
  if {[dict get $held $name] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set places [dict create]
foreach name $moving {
  dict set places $name [[$block findInst $name] getLocation]
}
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
dict for {name status} $held {
  if {$status eq "PLACED"} {
    [$block findInst $name] setPlacementStatus PLACED
  }
}
set farthest 0.0
foreach name $moving {
  lassign [dict get $places $name] x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set farthest [expr {max($farthest, (abs($x1 - $x0) + abs($y1 - $y0)) / double($micron))}]
}
check_placement
utl::info ECO 26 [format "placement: %d cells added, %d resized, %d removed, %d others locked, farthest move %.2f um." \
  [llength $added] [llength $resized] $removed [dict size $held] $farthest]

# wires of every net on a new or resized cell
set nets [dict create]
foreach name $moving {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info ECO 27 "routing: [dict size $nets] nets changed, $destroyed wires destroyed."

global_route -end_incremental
set route_args [list -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_ARGS)]} {
  lappend route_args {*}$::env(DETAILED_ROUTE_ARGS)
}
detailed_route {*}$route_args
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set report [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
utl::info ECO 28 "detailed routing: $markers markers left."

# the layout tool's own finishing pass, if it has one
if {[info exists ::env(ECO_ROUTE_FINISH)]} {
  source $::env(ECO_ROUTE_FINISH)
  set markers $::eco_markers
  utl::info ECO 29 "finishing pass: $markers markers left."
}
set antennas [check_antennas -report_file $reports/eco_antennas.log]
utl::info ECO 30 "antennas: $antennas violations."

# fill and supplies
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set open_supplies 0
foreach name $moving {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
utl::info ECO 31 "fill: [expr {[llength [$block getInsts]] - $before}] fillers placed, $open_supplies supply pins of changed cells open."

# A net that keeps a port's name after the port moved to another net reads
# as a second driver of that port in a DEF, so it is renamed.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]link"
    incr renamed
  }
}
utl::info ECO 36 "nets renamed that kept the name of a port they do not reach: $renamed."

# results under the final names, as the final report writes them
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
set results $::env(RESULTS_DIR)
write_db $results/6_final.odb
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef

# timing after the ECO, on its own extraction
foreach corner $corners {
  read_spef -name $corner $results/6_final.spef
}
slack_table after
report_checks -path_delay min -group_path_count 10 -format end -digits 2
report_checks -path_delay max -group_path_count 10 -format end -digits 2
utl::info ECO 32 "done: $hold_misses hold and $setup_misses setup endpoint misses before, summed over the scenes,\
  [llength $added] cells added, [llength $resized] resized, $markers markers left."
