# B0 stage-M forwarding on the bank database, with spare gates only
read_db $::env(ECO_INPUT_DB)
source $::env(ECO_FOUND)
source [file join [file dirname [info script]] eco_common.tcl]
set before [eco_snapshot]

# ECO_ROUTE: 0 unrouted, global after global routing, 1 after detailed routing
set route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : 0}]
if {$route ne "0"} {
  if {[info exists ::env(ECO_ROUTE_SETUP)]} {
    source $::env(ECO_ROUTE_SETUP)
  }
  global_route -start_incremental
}

# the stage-M cluster and the general spares, the nearest taken first
set eco_spares [dict create]
foreach master {AO22 INV NAND2 NOR2 OAI22} {
  set list {}
  foreach pattern {spare_m_* spare_[0-9]*} {
    foreach inst [eco_free_spares $pattern] {
      if {[string match ${master}x* [[$inst getMaster] getName]]} {
        lappend list $inst
      }
    }
  }
  dict set eco_spares $master $list
}
# the stage-M cluster is SLVT, which is worth about 10 um of wire to an x1 gate
# on the lock bit
set eco_fast_spares spare_m_*
utl::info ECO 10 "Free spares: [llength [dict get $eco_spares AO22]] AO22,\
  [llength [dict get $eco_spares INV]] INV, [llength [dict get $eco_spares NAND2]] NAND2,\
  [llength [dict get $eco_spares NOR2]] NOR2, [llength [dict get $eco_spares OAI22]] OAI22."

proc qn {register} {
  return [eco_pin_net $register QN]
}

# a found net in the polarity wanted, as it is or through an inverter
proc eco_negative {key} {
  lassign [eco_found $key] net polarity
  if {$polarity eq "neg"} {
    return $net
  }
  return [eco_gate INV ${key}_n [list $net]]
}

# registers
set valid0_n [qn {u_tags.buffer_valid[0]$_SDFF_PP0_}]
set valid1_n [qn {u_tags.buffer_valid[1]$_SDFF_PP0_}]

# Stage M: the forward from entry 0 of the tag write buffer. The select nets
# are driven last, next to the loads they have by then, and the lock bit has
# a copy of its own.
set forward [eco_net forward]
set no_forward [eco_net no_forward]
set no_forward_lock [eco_net no_forward_lock]

# The acquire's own tag write replaces entry 0, and entry 1 stays empty.
# These gates are taken first, because a single spare site stands near the
# buffer's clock gates and valid flops, and entry 1's enable and valid flop
# each take an inverting gate and an inverter of that site in place of an AO22.
set gate0 [eco_iterm {u_tags.g_buffer[0].u_gate.u_icg} ENA]
set gate1 [eco_iterm {u_tags.g_buffer[1].u_gate.u_icg} ENA]
set insert0 [$gate0 getNet]
set insert1 [$gate1 getNet]
eco_connect $gate0 [eco_gate AO22 insert0 [list $insert1 $forward $insert0 $insert0] [list driver:$insert0 $insert0]]
set insert1_n [eco_gate NAND2 insert1_n [list $insert1 $no_forward] [list driver:$insert1 $insert1]]
eco_connect $gate1 [eco_gate INV insert1 [list $insert1_n] [list driver:$insert1 $insert1]]
set valid1_d [eco_iterm {u_tags.buffer_valid[1]$_SDFF_PP0_} D]
set valid1_next [$valid1_d getNet]
set valid1_next_n [eco_gate OAI22 buffer_valid1_n [list $valid1_next $valid1_next $no_forward $no_forward] \
  [list driver:$valid1_next $valid1_next]]
eco_connect $valid1_d [eco_gate INV buffer_valid1 [list $valid1_next_n] [list driver:$valid1_next $valid1_next]]

# Stage X: an acquire in the input register behind a release of its line,
# with the tag write buffer empty. Its register terms are ready early, and
# the line compare is the late term. The terms include a valid input
# register, since the hold net that the forward lifts also holds an empty or
# vacated one.
set ready [eco_gate NOR2 acquire_ready [list [eco_negative x_acquire] [eco_positive input_idle]]]
set busy [eco_gate NAND2 buffer_busy [list $valid0_n $valid1_n]]
set release_empty [eco_gate NOR2 release_empty [list [eco_negative t_release] $busy]]

# the input register's lock-change and tag write buffer holds lose it
lassign [eco_found input_hold] hold polarity
if {$polarity ne "pos"} {
  utl::error ECO 14 "The input register's hold is found only inverted."
}

# The line compare ends in an AND of partial compares, which the setup of the
# tag macros' address cannot afford in front of an inverter and the hold's
# last gate. Where that AND has two or three inputs, NAND2 spares take the
# partial compares directly: the hold then stays unless a partial compare
# differs or the other terms are false.
proc and_inputs {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^AND([23])x} [[$inst getMaster] getName] -> count]} {
      return {}
    }
    set inputs {}
    foreach pin [lrange {A B C} 0 [expr {$count - 1}]] {
      lappend inputs [eco_pin_net [$inst getName] $pin]
    }
    return $inputs
  }
  return {}
}
lassign [eco_found line_equal] line_net line_polarity
set parts [expr {$line_polarity eq "pos" ? [and_inputs $line_net] : {}}]
if {[llength $parts] == 3} {
  set early [eco_gate AND2 follow_early [list $ready $release_empty]]
  set differs_a [eco_gate NAND2 line_differs_a [lrange $parts 0 1]]
  set differs_b [eco_gate NAND2 line_differs_b [list [lindex $parts 2] $early]]
  eco_replace $hold AO22 input_hold [list $hold $differs_a $hold $differs_b]
} else {
  set early_n [eco_gate NAND2 follow_early_n [list $ready $release_empty]]
  if {[llength $parts] == 2} {
    set line_differs [eco_gate NAND2 line_differs $parts]
  } else {
    set line_differs [eco_gate INV line_differs [list [eco_positive line_equal]]]
  }
  eco_replace $hold AO22 input_hold [list $hold $line_differs $hold $early_n]
}

# The lock bit reads zero under a forward. Each net that carries a way's lock
# bit gives the masked bit to the loads that find_lock_loads.py chose, and
# keeps the others, which read the ways' locked flags. The finder's cut at the
# nets that compute the hit way's lock bit (hit_locked) is not used: layout
# repair can leave paths of that bit around every such net.
set eco_fast_bonus [expr {10 * $micron}]
set index 0
foreach cut [dict get $found hit_lock_loads] {
  lassign $cut polarity name pin loads
  set net [eco_pin_net $name $pin]
  set load_pins {}
  foreach load $loads {
    lappend load_pins [eco_iterm {*}$load]
  }
  if {$polarity eq "pos"} {
    set masked [eco_gate AND2 hit_locked_$index [list $net $no_forward_lock] [list $net]]
  } else {
    set masked [eco_gate OR2 hit_locked_$index [list $net $forward] [list $net]]
  }
  foreach iterm $load_pins {
    eco_connect $iterm $masked
  }
  incr index
}
set eco_fast_bonus 0

# the inverted output of a register, whatever its reset
proc register_qn {name} {
  global block
  foreach suffix {_DFF_P_ _SDFF_PP1_ _SDFF_PP0_} {
    if {[$block findInst [eco_escape "$name\$$suffix"]] ne "NULL"} {
      return [qn "$name\$$suffix"]
    }
  }
  utl::error ECO 13 "No register $name."
}

# select: an acquire in stage M that is no held-only trial, entry 0 valid and
# unlocked
set entry_locked_n [register_qn {u_tags.g_buffer[0].data_q[21]}]
set held_only_n [register_qn u_pipe.t_held_only]
set acquire_only_n [eco_gate NAND2 acquire_only_n [list [eco_positive t_acquire] $held_only_n]]
set acquire_valid0 [eco_gate NOR2 acquire_valid0 [list $acquire_only_n $valid0_n]]
eco_drive $forward AND2 forward [list $acquire_valid0 $entry_locked_n] [list $forward]
eco_drive $no_forward INV no_forward [list $forward] [list $no_forward]
if {[llength [$no_forward_lock getITerms]] > 0} {
  eco_drive $no_forward_lock NAND2 no_forward_lock [list $acquire_valid0 $entry_locked_n] [list $no_forward_lock]
} else {
  odb::dbNet_destroy $no_forward_lock
}

eco_refine
eco_compare $before
eco_summary $::env(ECO_OUTPUT).gates.txt
set limit [expr {[info exists ::env(ECO_SPARE_LIMIT)] ? $::env(ECO_SPARE_LIMIT) : 30}]
if {[llength $eco_gates] > $limit} {
  utl::error ECO 19 "The forward takes [llength $eco_gates] spare gates, more than $limit."
}

# touched nets alone are routed again
if {$route ne "0"} {
  utl::info ECO 11 "Rerouting [eco_reroute] touched nets."
  global_route -end_incremental
  if {$route eq "1"} {
    set report $::env(ECO_OUTPUT).drc.rpt
    set route_args [list -output_drc $report]
    if {[info exists ::env(MIN_ROUTING_LAYER)]} {
      lappend route_args -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    }
    detailed_route {*}$route_args
    set markers 0
    if {[file exists $report]} {
      set handle [open $report]
      set markers [regexp -all -line {^\s*violation type} [read $handle]]
      close $handle
    }
    utl::info ECO 15 "detailed routing: $markers markers left."
    if {[info exists ::env(ECO_ROUTE_FINISH)]} {
      source $::env(ECO_ROUTE_FINISH)
      set markers $::eco_markers
      utl::info ECO 16 "finishing pass: $markers markers left."
    }
    if {$markers > 0} {
      utl::error ECO 17 "$markers router markers left after the ECO's routing."
    }
    utl::info ECO 18 "antennas: [check_antennas -report_file $::env(ECO_OUTPUT).antennas.log] violations."
  }
}

# the same files as the final stage of the flow writes
write_db $::env(ECO_OUTPUT).odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_OUTPUT).def
if {[info exists ::env(SCRIPTS_DIR)]} {
  source $::env(SCRIPTS_DIR)/util.tcl
  write_verilog $::env(ECO_OUTPUT).v -remove_cells [find_physical_only_masters]
} else {
  write_verilog $::env(ECO_OUTPUT).v
}
if {[info exists ::env(ECO_RCX_RULES)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $::env(ECO_OUTPUT).spef
}
