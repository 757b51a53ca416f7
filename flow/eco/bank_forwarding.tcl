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
foreach master {AO22 INV NAND2 NOR2} {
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
utl::info ECO 10 "Free spares: [llength [dict get $eco_spares AO22]] AO22,\
  [llength [dict get $eco_spares INV]] INV, [llength [dict get $eco_spares NAND2]] NAND2,\
  [llength [dict get $eco_spares NOR2]] NOR2."

proc qn {register} {
  return [eco_pin_net $register QN]
}

# registers
set x_op1_n [qn {u_pipe.x_input[107]$_DFFE_PP_}]
set x_op0_n [qn {u_pipe.x_input[106]$_DFFE_PP_}]
set valid0_n [qn {u_tags.buffer_valid[0]$_SDFF_PP0_}]
set valid1_n [qn {u_tags.buffer_valid[1]$_SDFF_PP0_}]

# stage X: an acquire in the input register behind a release of its line,
# with the tag write buffer empty
set x_op1 [eco_gate INV x_op1 [list $x_op1_n]]
set x_acquire [eco_gate AND2 x_acquire [list $x_op1 $x_op0_n]]
set empty [eco_gate AND2 buffer_empty [list $valid0_n $valid1_n]]
set release_line_n [eco_gate NAND2 release_line_n [list [eco_positive t_release] [eco_positive line_equal]]]
set acquire_empty_n [eco_gate NAND2 acquire_empty_n [list $x_acquire $empty]]
set follows [eco_gate NOR2 follows_release [list $release_line_n $acquire_empty_n]]
set no_follow [eco_gate INV no_follow [list $follows]]

# The lock-change and tag write buffer holds of the input register lose it
# at the one pin where each enters that register's holds.
foreach key {hazard_pin tag_buffer_pin} {
  lassign [dict get $found $key] polarity name pin
  set iterm [eco_iterm $name $pin]
  set hold [$iterm getNet]
  if {$polarity eq "pos"} {
    eco_connect $iterm [eco_gate AND2 $key [list $hold $no_follow] [list driver:$hold]]
  } else {
    eco_connect $iterm [eco_gate OR2 $key [list $hold $follows] [list driver:$hold]]
  }
}

# stage M: the forward from entry 0 of the tag write buffer. The select nets
# are driven last, next to the loads they have by then, and the lock bit has
# a copy of its own.
set forward [eco_net forward]
set no_forward [eco_net no_forward]
set no_forward_lock [eco_net no_forward_lock]

# the lock bit reads zero under a forward
set index 0
foreach root [dict get $found hit_locked] {
  lassign $root polarity name pin
  set net [eco_pin_net $name $pin]
  if {$polarity eq "pos"} {
    eco_replace $net AND2 hit_locked_$index [list $net $no_forward_lock]
  } else {
    eco_replace $net OR2 hit_locked_$index [list $net $forward]
  }
  incr index
}

# the acquire's own tag write replaces entry 0, and entry 1 stays empty
set gate0 [eco_iterm {u_tags.g_buffer[0].u_gate.u_icg} ENA]
set gate1 [eco_iterm {u_tags.g_buffer[1].u_gate.u_icg} ENA]
set insert0 [$gate0 getNet]
set insert1 [$gate1 getNet]
eco_connect $gate0 [eco_gate AO22 insert0 [list $insert1 $forward $insert0 $insert0] [list driver:$insert0]]
eco_connect $gate1 [eco_gate AND2 insert1 [list $insert1 $no_forward] [list driver:$insert1]]
set valid1_d [eco_iterm {u_tags.buffer_valid[1]$_SDFF_PP0_} D]
set valid1_next [$valid1_d getNet]
eco_connect $valid1_d [eco_gate AND2 buffer_valid1 [list $valid1_next $no_forward] [list driver:$valid1_next]]

# select: an acquire in stage M, entry 0 valid and unlocked
set entry_locked_n {}
foreach suffix {_DFF_P_ _SDFF_PP1_ _SDFF_PP0_} {
  set name "u_tags.g_buffer\[0\].data_q\[21\]\$$suffix"
  if {[$block findInst [eco_escape $name]] ne "NULL"} {
    set entry_locked_n [qn $name]
  }
}
if {$entry_locked_n eq {}} {
  utl::error ECO 13 "No lock-bit register in entry 0 of the tag write buffer."
}
set valid0 [eco_gate INV buffer_valid0 [list $valid0_n]]
set acquire_valid0 [eco_gate AND2 acquire_valid0 [list [eco_positive t_acquire] $valid0]]
eco_drive $forward AND2 forward [list $acquire_valid0 $entry_locked_n] [list $forward]
eco_drive $no_forward INV no_forward [list $forward] [list $no_forward]
if {[llength [$no_forward_lock getITerms]] > 0} {
  eco_drive $no_forward_lock NAND2 no_forward_lock [list $acquire_valid0 $entry_locked_n] [list $no_forward_lock]
} else {
  odb::dbNet_destroy $no_forward_lock
}

eco_compare $before
eco_summary $::env(ECO_OUTPUT).gates.txt

# Layout repair can rebuild the lock-bit logic past the nets found, and then
# the forward misses some loads.
if {[dict get $found leaks] > 0} {
  utl::warn ECO 12 "[dict get $found leaks] lock-buffer pins still see the tag entries' lock bits\
    past the forward, which is therefore incomplete."
}

if {$route ne "0"} {
  utl::info ECO 11 "Rerouting [eco_reroute] touched nets."
  global_route -end_incremental
  if {$route eq "1"} {
    detailed_route -output_drc $::env(ECO_OUTPUT).drc.rpt
  }
}

write_db $::env(ECO_OUTPUT).odb
write_def $::env(ECO_OUTPUT).def
write_verilog $::env(ECO_OUTPUT).v
