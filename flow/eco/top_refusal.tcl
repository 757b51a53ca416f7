# B0 refusal bit of the error register on the top database, with spare cells only
read_db $::env(ECO_INPUT_DB)
source $::env(ECO_FOUND)
source [file join [file dirname [info script]] eco_common.tcl]
set before [eco_snapshot]

# ECO_ROUTE: 0 unrouted, 1 after detailed routing
set route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : 0}]
if {$route ne "0"} {
  if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
    source $::env(FASTROUTE_TCL)
  } elseif {[info exists ::env(ECO_ROUTE_SETUP)]} {
    source $::env(ECO_ROUTE_SETUP)
  }
  global_route -start_incremental
}

# spares of the register file and AHB-Lite clusters, then the general ones
set eco_spares [dict create]
foreach master {AO22 INV NAND2 NOR2 BUF} {
  set list {}
  foreach pattern {spare_rf_* spare_ahb_* spare_[0-9]*} {
    foreach inst [eco_free_spares $pattern] {
      if {[string match ${master}x* [[$inst getMaster] getName]]} {
        lappend list $inst
      }
    }
  }
  dict set eco_spares $master $list
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port a clock net comes from, through buffers and inverters alone. A
# clock gate or any other cell on the way gives an empty result.
proc clock_port {net} {
  for {set step 0} {$step < 64} {incr step} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# The cell pin a net comes from through buffers and inverters, with the
# number of inversions on the way.
proc logic_source {net} {
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return [list {} $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error ECO 21 "No cell drives [$net getName] within 64 buffers."
}

# The database keeps the escapes of bus indices in instance names.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc centre {pattern} {
  set x 0
  set y 0
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lassign [$inst getLocation] ix iy
      incr x $ix
      incr y $iy
      incr count
    }
  }
  if {$count == 0} {
    utl::error ECO 22 "No instance matches $pattern."
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# the nearest spare scan flop on an ungated leaf of the clock port, with
# its D input still on its tie-low
proc spare_flop {pattern clock near} {
  lassign $near x y
  set best {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    if {[lsearch -exact $::eco_used [$inst getName]] >= 0 || $data_net eq "NULL" ||
        ![string match *_low [$data_net getName]] || $clock_net eq "NULL" || [clock_port $clock_net] ne $clock} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    utl::error ECO 20 "No free spare flop $pattern on an ungated leaf of $clock."
  }
  lappend ::eco_used [$best getName]
  lappend ::eco_distances [list [$best getName] [expr {$best_distance / double($::micron)}]]
  lappend ::eco_gates [list [$best getName] FLOP [$best getName] [[$best getMaster] getName]]
  return $best
}

proc qn {register} {
  return [eco_pin_net $register QN]
}

proc eco_negative {key {near {}}} {
  lassign [eco_found $key] net polarity
  if {$polarity eq "neg"} {
    return [nearest_copy $net $near]
  }
  return [eco_gate INV ${key}_n [list [nearest_copy $net $near]]]
}

# The copy of a net with the same polarity, through the buffers and inverter
# pairs that repair put on it, whose driver is nearest to a point. A found
# net can be the weak root of such a tree, which one more load far away
# pushes past the slew limit.
proc nearest_copy {net near} {
  if {$near eq {}} {
    return $net
  }
  lassign $near x y
  set best $net
  set best_distance {}
  set front [list [list $net 0]]
  for {set step 0} {$step < 64 && [llength $front]} {incr step} {
    set next {}
    foreach entry $front {
      lassign $entry copy inversions
      set driver [driver_iterm $copy]
      if {$driver ne "NULL" && $inversions % 2 == 0} {
        lassign [[$driver getInst] getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
      foreach iterm [$copy getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [string match spare_* [$inst getName]] ||
            ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next [list $output [expr {$inversions + [string match INV* [[$inst getMaster] getName]]}]]
        }
      }
    }
    set front $next
  }
  if {$best ne $net} {
    utl::info ECO 37 "[$net getName] is read from its copy [$best getName], nearer the change."
  }
  return $best
}

# registers and clock gate that the change reads
set error_registers {u_ahb_regs.u_reg_file.error\[*\]$_DFF_P_}
set write_registers {u_ahb_regs.wdata\[*\]$_DFF_P_}
set reset_register {u_reset_sync.west_rst_n$_DFF_P_}
set read_register {u_ahb_regs.u_reg_file.read_data[8]$_DFF_P_}
set write_gate {u_ahb_regs.u_wdata_gate.u_icg}
if {[llength [lsearch -all [lmap inst [$block getInsts] {plain_name $inst}] $error_registers]] != 8} {
  utl::error ECO 23 "The error register has not 8 flops."
}
if {[clock_port [eco_pin_net $write_gate CLK]] ne "hclk"} {
  utl::error ECO 24 "$write_gate is not clocked from hclk."
}

# The bit's flop and its write-data flop. The write-data flop stands on
# the ungated hclk, because the write-data clock gate has no spare flop.
set refused [spare_flop spare_rf_* clk [centre $error_registers]]
set write_data [spare_flop spare_ahb_* hclk [centre $write_registers]]
set refused_n [[$refused findITerm QN] getNet]
set write_data_n [[$write_data findITerm QN] getNet]

# port buffer of bit 8 of the write data, the spare buffer nearest the port
set hwdata [$block findBTerm {ahb_hwdata[8]}]
if {$hwdata eq "NULL"} {
  utl::error ECO 25 "No port ahb_hwdata\[8\]."
}
set hwdata_net [$hwdata getNet]
if {$hwdata_net eq "NULL"} {
  set hwdata_net [odb::dbNet_create $block eco_hwdata_8_port]
  $hwdata connect $hwdata_net
}
if {[llength [$hwdata_net getITerms]]} {
  utl::error ECO 26 "ahb_hwdata\[8\] is read already."
}
set port_box [$hwdata getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set buffer {}
foreach inst [dict get $eco_spares BUF] {
  lassign [$inst getLocation] ix iy
  set distance [expr {abs($ix - $port_x) + abs($iy - $port_y)}]
  if {$buffer eq {} || $distance < $buffer_distance} {
    set buffer $inst
    set buffer_distance $distance
  }
}
if {$buffer eq {}} {
  utl::error ECO 4 "No free spare BUF is left."
}
lappend eco_used [$buffer getName]
lappend eco_distances [list [$buffer getName] [expr {$buffer_distance / double($micron)}]]
lappend eco_gates [list hwdata_8 BUF [$buffer getName] [[$buffer getMaster] getName]]
set hwdata_buffered [eco_net hwdata_8]
lappend eco_touched [$hwdata_net getName]
eco_connect [$buffer findITerm A] $hwdata_net
eco_connect [$buffer findITerm Y] $hwdata_buffered

# write data of the bit, held like the other write data bits
set enable [eco_pin_net $write_gate ENA]
set write_data_q [eco_gate INV write_data [list $write_data_n]]
set no_enable [eco_gate INV no_write_enable [list $enable] [list driver:$write_data_n]]
eco_connect [$write_data findITerm D] [eco_gate AO22 write_data_next \
  [list $enable $hwdata_buffered $no_enable $write_data_q] [list driver:$write_data_n]]

# any bank's full-lock-buffer event, registered beside the counters
set pairs {}
for {set bank 0} {$bank < 8} {incr bank 2} {
  set seen {}
  foreach b [list $bank [expr {$bank + 1}]] {
    set register "u_ahb_regs.u_reg_file.event_seen\[[expr {$b * 7 + 4}]\]\$_DFF_P_"
    lassign [logic_source [eco_pin_net $register D]] source inversions
    if {$source ne "u_bank$b/event_pulse\[4\]" || $inversions % 2} {
      utl::error ECO 27 "$register takes $source with $inversions inversions, not u_bank$b/event_pulse\[4\]."
    }
    lappend seen [qn $register]
  }
  lappend pairs [eco_gate NAND2 refused_$bank $seen]
}
set low_half [eco_gate NOR2 refused_low_n [lrange $pairs 0 1]]
set high_half [eco_gate NOR2 refused_high_n [lrange $pairs 2 3]]
set refused_any [eco_gate NAND2 refused_any [list $low_half $high_half] [list driver:$refused_n]]

# set by a refusal, cleared by a write of 1, zero in reset
set refused_q [eco_gate INV refused [list $refused_n]]
set kept [eco_gate AO22 refused_kept [list $refused_q [eco_negative error_write [centre $error_registers]] $refused_q $write_data_n] \
  [list driver:$refused_n]]
set next_n [eco_gate NOR2 refused_next_n [list $refused_any $kept] [list driver:$refused_n]]
set reset_n [qn $reset_register]
eco_connect [$refused findITerm D] [eco_gate NOR2 refused_next [list $reset_n $next_n] [list driver:$refused_n]]

# bit 8 of the read data of the error register
set read_d [eco_iterm $read_register D]
set read_next [$read_d getNet]
set read_refused [eco_gate NOR2 read_refused [list [eco_negative error_word [centre $error_registers]] $refused_n] [list driver:$read_next]]
eco_connect $read_d [eco_gate OR2 read_data_8 [list $read_refused $read_next] [list driver:$read_next]]

eco_compare $before
eco_summary $::env(ECO_OUTPUT).gates.txt
set out [open $::env(ECO_OUTPUT).touched.txt w]
puts $out [join [lsort -unique $eco_touched] \n]
close $out

if {$route ne "0"} {
  utl::info ECO 11 "Rerouting [eco_reroute] touched nets."
  global_route -end_incremental
  set route_args [list -output_drc $::env(ECO_OUTPUT).drc.rpt]
  if {[info exists ::env(MIN_ROUTING_LAYER)]} {
    lappend route_args -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  }
  if {[info exists ::env(DETAILED_ROUTE_ARGS)]} {
    lappend route_args {*}$::env(DETAILED_ROUTE_ARGS)
  }
  detailed_route {*}$route_args
  if {[info exists ::env(ECO_ROUTE_FINISH)]} {
    source $::env(ECO_ROUTE_FINISH)
    utl::info ECO 12 "finishing pass: $::eco_markers markers left."
  }
  utl::info ECO 13 "antennas: [check_antennas -report_file $::env(ECO_OUTPUT).antennas.log] violations."
}

write_db $::env(ECO_OUTPUT).odb
write_def $::env(ECO_OUTPUT).def
if {[info exists ::env(SCRIPTS_DIR)]} {
  source $::env(SCRIPTS_DIR)/util.tcl
  write_verilog $::env(ECO_OUTPUT).v -remove_cells [find_physical_only_masters]
} else {
  write_verilog $::env(ECO_OUTPUT).v
}
