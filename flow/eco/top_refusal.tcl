# B0 refusal bit of the error register on the top database, with spare cells only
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

# spares of the register file cluster first, then the general ones
set eco_spares [dict create]
foreach master {AO22 INV NAND2 NOR2} {
  set list {}
  foreach pattern {spare_rf_* spare_[0-9]*} {
    foreach inst [eco_free_spares $pattern] {
      if {[string match ${master}x* [[$inst getMaster] getName]]} {
        lappend list $inst
      }
    }
  }
  dict set eco_spares $master $list
}

# a spare scan flop whose D input is still on its tie-low, on the given clock
proc spare_flop {pattern clock} {
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    if {[lsearch -exact $::eco_used [$inst getName]] < 0 && $data_net ne "NULL" &&
        [string match *_low [$data_net getName]] && $clock_net ne "NULL" &&
        [lsearch -exact $clock [$clock_net getName]] >= 0} {
      lappend ::eco_used [$inst getName]
      lappend ::eco_gates [list [$inst getName] FLOP [$inst getName] [[$inst getMaster] getName]]
      return $inst
    }
  }
  utl::error ECO 20 "No free spare flop $pattern on $clock."
}

proc qn {register} {
  return [eco_pin_net $register QN]
}

proc eco_negative {key} {
  lassign [eco_found $key] net polarity
  if {$polarity eq "neg"} {
    return $net
  }
  return [eco_gate INV ${key}_n [list $net]]
}

# The flops' clock nets are the ungated leaves: the port net before the tree,
# leaf nets of the tree after it.
set clk_nets [list clk]
set hclk_nets [list hclk]
foreach inst [$block getInsts] {
  if {[string match {u_ahb_regs.u_reg_file.error*} [$inst getName]]} {
    lappend clk_nets [[[$inst findITerm CLK] getNet] getName]
  }
  if {[string match {u_ahb_regs.u_hresetn_sync*} [$inst getName]] ||
      [string match {u_ahb_regs.hreadyout*} [$inst getName]]} {
    lappend hclk_nets [[[$inst findITerm CLK] getNet] getName]
  }
}
set refused [spare_flop spare_rf_* [lsort -unique $clk_nets]]
set write_data [spare_flop spare_ahb* [lsort -unique $hclk_nets]]
set refused_n [[$refused findITerm QN] getNet]
set write_data_n [[$write_data findITerm QN] getNet]

# write data of the bit, held like the other write data bits, on the ungated hclk
set hwdata [$block findBTerm [eco_escape {ahb_hwdata[8]}]]
if {$hwdata eq "NULL"} {
  set hwdata [$block findBTerm {ahb_hwdata[8]}]
}
set hwdata_net [$hwdata getNet]
if {$hwdata_net eq "NULL"} {
  set hwdata_net [odb::dbNet_create $block eco_hwdata_8]
  $hwdata connect $hwdata_net
}
set enable [eco_pin_net {u_ahb_regs.u_wdata_gate.u_icg} ENA]
set write_data_q [eco_gate INV write_data [list $write_data_n]]
set no_enable [eco_gate INV no_write_enable [list $enable]]
eco_connect [$write_data findITerm D] \
  [eco_gate AO22 write_data_next [list $enable $hwdata_net $no_enable $write_data_q] [list driver:$write_data_n]]

# any bank's full-lock-buffer event, registered beside the counters
set pairs {}
for {set bank 0} {$bank < 8} {incr bank 2} {
  set first [qn "u_ahb_regs.u_reg_file.event_seen\[[expr {$bank * 7 + 4}]\]\$_DFF_P_"]
  set second [qn "u_ahb_regs.u_reg_file.event_seen\[[expr {($bank + 1) * 7 + 4}]\]\$_DFF_P_"]
  lappend pairs [eco_gate NAND2 refused_$bank [list $first $second]]
}
set low_half [eco_gate NOR2 refused_low_n [lrange $pairs 0 1]]
set high_half [eco_gate NOR2 refused_high_n [lrange $pairs 2 3]]
set refused_any [eco_gate NAND2 refused_any [list $low_half $high_half]]

# set by a refusal, cleared by a write of 1, zero in reset
set refused_q [eco_gate INV refused [list $refused_n]]
set kept [eco_gate AO22 refused_kept [list $refused_q [eco_negative error_write] $refused_q $write_data_n]]
set next_n [eco_gate NOR2 refused_next_n [list $refused_any $kept]]
set reset_n [qn {u_reset_sync.west_rst_n$_DFF_P_}]
eco_connect [$refused findITerm D] [eco_gate NOR2 refused_next [list $reset_n $next_n] [list driver:$refused_n]]

# bit 8 of the read data of the error register
set read_d [eco_iterm {u_ahb_regs.u_reg_file.read_data[8]$_DFF_P_} D]
set read_next [$read_d getNet]
set read_refused [eco_gate NOR2 read_refused [list [eco_negative error_word] $refused_n]]
eco_connect $read_d [eco_gate OR2 read_data_8 [list $read_refused $read_next] [list driver:$read_next]]

eco_compare $before
eco_summary $::env(ECO_OUTPUT).gates.txt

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
