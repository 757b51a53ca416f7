# spare-cell edits common to the B0 change scripts
# Every gate of a change is a spare cell whose inputs leave its tie-low net.
# No instance is created, moved or resized: only pins and nets change.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set eco_used {}
set eco_touched {}

proc eco_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name} {
  set inst [$::block findInst [eco_escape $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error ECO 1 "No instance $name."
  }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error ECO 2 "No pin $pin on $name."
  }
  return $iterm
}

proc eco_pin_net {name pin} {
  set net [[eco_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 3 "Pin $name/$pin has no net."
  }
  return $net
}

# net of a found function, as {net polarity}
proc eco_found {key} {
  lassign [dict get $::found $key] polarity name pin
  return [list [eco_pin_net $name $pin] $polarity]
}

proc eco_location {net {driver_only 0}} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {$driver_only && ![$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# free spares: every signal input on the group's tie-low net, the output open
proc eco_free_spares {pattern} {
  set spares {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set free 1
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match *_low [$net getName]]} {
          set free 0
        }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free && $inputs > 0} {
      lappend spares $inst
    }
  }
  return $spares
}

# the nearest free spare of a master to a place: the centre of the nets
# named, or of the drivers of those named driver:NET
proc eco_take {master near} {
  set points {}
  foreach item $near {
    if {[string match driver:* $item]} {
      set spot [eco_location [string range $item 7 end] 1]
    } else {
      set spot [eco_location $item]
    }
    if {$spot ne {}} {
      lappend points $spot
    }
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [llength $points]
  set best {}
  set best_distance {}
  set best_cost {}
  foreach inst [dict get $::eco_spares $master] {
    if {[lsearch -exact $::eco_used [$inst getName]] >= 0} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {$count ? abs($ix - $x / $count) + abs($iy - $y / $count) : 0}]
    set cost [expr {$distance - ([string match $::eco_fast_spares [$inst getName]] ? $::eco_fast_bonus : 0)}]
    if {$best eq {} || $cost < $best_cost} {
      set best_cost $cost
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    utl::error ECO 4 "No free spare $master is left."
  }
  lappend ::eco_used [$best getName]
  lappend ::eco_distances [list [$best getName] [expr {$best_distance / double($::micron)}]]
  return $best
}

proc eco_connect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_touched [$old getName]
  }
  $iterm disconnect
  $iterm connect $net
  lappend ::eco_touched [$net getName]
  $inst setDoNotTouch $held
}

# an empty net, for a select that is driven once its loads are known
proc eco_net {name} {
  set net [odb::dbNet_create $::block eco_$name]
  lappend ::eco_touched [$net getName]
  return $net
}

# a spare that drives an existing net: AND2 and OR2 on an AO22, AO22 and INV
# as they are, at the centre of the nets named in near
proc eco_drive {output kind name inputs near} {
  switch $kind {
    INV {set master INV; set pins {A}}
    AO22 {set master AO22; set pins {A1 A2 B1 B2}}
    AND2 {set master AO22; set pins {A1 A2}}
    NAND2 {set master NAND2; set pins {A B}}
    NOR2 {set master NOR2; set pins {A B}}
    OAI22 {set master OAI22; set pins {A1 A2 B1 B2}}
    OR2 {
      set master AO22
      set pins {A1 A2 B1 B2}
      set inputs [list [lindex $inputs 0] [lindex $inputs 0] [lindex $inputs 1] [lindex $inputs 1]]
    }
  }
  set inst [eco_take $master $near]
  foreach pin $pins net $inputs {
    eco_connect [$inst findITerm $pin] $net
  }
  eco_connect [$inst findITerm Y] $output
  lappend ::eco_gates [list $name $kind [$inst getName] [[$inst getMaster] getName]]
  return $output
}

proc eco_gate {kind name inputs {near {}}} {
  if {$near eq {}} {
    set near $inputs
  }
  return [eco_drive [eco_net $name] $kind $name $inputs $near]
}

# a found net in the polarity wanted, with an inverter if needed
proc eco_positive {key} {
  lassign [eco_found $key] net polarity
  if {$polarity eq "pos"} {
    return $net
  }
  return [eco_gate INV ${key} [list $net]]
}

# every load of a net, but the given iterms, moves to another net
proc eco_move_loads {from to keep} {
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $keep $iterm] >= 0} {
      continue
    }
    eco_connect $iterm $to
  }
  foreach bterm [$from getBTerms] {
    utl::error ECO 5 "[$from getName] drives port [$bterm getName], which is not moved."
  }
}

proc eco_inputs_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# a net replaced at all its loads by a function of itself, next to the net
proc eco_replace {net kind name inputs} {
  set before [eco_inputs_of $net]
  set new [eco_gate $kind $name $inputs [list driver:$net]]
  set keep {}
  foreach iterm [eco_inputs_of $net] {
    if {[lsearch -exact $before $iterm] < 0} {
      lappend keep $iterm
    }
  }
  eco_move_loads $net $new $keep
  return $new
}

# placement before the edits, to show that no cell moves or changes
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_compare {before} {
  set after [eco_snapshot]
  if {[dict size $after] != [dict size $before]} {
    utl::error ECO 6 "The instance count changed from [dict size $before] to [dict size $after]."
  }
  dict for {name cell} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $cell} {
      utl::error ECO 7 "Instance $name was added, moved or changed."
    }
  }
  utl::info ECO 8 "[dict size $after] instances, none added, moved or changed."
}

proc eco_summary {file} {
  set out [open $file w]
  set counts [dict create]
  foreach gate $::eco_gates {
    lassign $gate name kind inst master
    dict incr counts $master
    set distance [lindex [lsearch -inline -index 0 $::eco_distances $inst] 1]
    if {$distance eq ""} {
      set distance 0
    }
    lassign [[eco_inst $inst] getLocation] x y
    puts $out [format "%-24s %-5s %-16s %-22s at %6.1f %6.1f, %5.1f um off" $name $kind $inst $master \
      [expr {$x / double($::micron)}] [expr {$y / double($::micron)}] $distance]
  }
  puts $out ""
  dict for {master count} $counts {
    puts $out [format "%-24s %d" $master $count]
  }
  puts $out [format "%-24s %d" total [llength $::eco_gates]]
  close $out
  utl::info ECO 9 "[llength $::eco_gates] spare gates used, listed in $file."
}

# Each gate is taken when it is made, near the pins known then, so a gate
# whose loads come later can stand far from them. Each gate then moves to the
# free spare of its own master, or of its SLVT twin, that lies nearest the
# other pins of its nets, while that shortens them by more than a micron.
proc eco_spot_without {net inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc eco_spread {inst spots} {
  set box [$inst getBBox]
  set ix [expr {([$box xMin] + [$box xMax]) / 2}]
  set iy [expr {([$box yMin] + [$box yMax]) / 2}]
  set cost 0
  foreach spot $spots {
    incr cost [expr {abs($ix - [lindex $spot 0]) + abs($iy - [lindex $spot 1])}]
  }
  return $cost
}

proc eco_refine {} {
  set moves 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    set gates {}
    foreach gate $::eco_gates {
      lassign $gate name kind instance master
      set inst [eco_inst $instance]
      regexp {^([A-Z]+[0-9]*)x} $master -> family
      set spots {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match *_low [$net getName]] || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set spot [eco_spot_without $net $inst]
        if {$spot ne {}} {
          lappend spots $spot
        }
      }
      set best $inst
      set best_cost [eco_spread $inst $spots]
      set limit [expr {$best_cost - $::micron}]
      foreach candidate [dict get $::eco_spares $family] {
        set other [[$candidate getMaster] getName]
        if {[lsearch -exact $::eco_used [$candidate getName]] >= 0 ||
            !($other eq $master || [string match *_SL $other])} {
          continue
        }
        set cost [eco_spread $candidate $spots]
        if {$cost < $limit && $cost < $best_cost} {
          set best $candidate
          set best_cost $cost
        }
      }
      if {$best ne $inst} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          set pin [[$iterm getMTerm] getName]
          set net [$iterm getNet]
          set spare [$best findITerm $pin]
          set spare_net [$spare getNet]
          if {$net ne "NULL"} {
            eco_connect $spare $net
          }
          if {[$iterm isOutputSignal]} {
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $inst setDoNotTouch $held
          } elseif {$spare_net ne "NULL"} {
            eco_connect $iterm $spare_net
          }
        }
        set ::eco_used [lreplace $::eco_used [lsearch -exact $::eco_used $instance] \
          [lsearch -exact $::eco_used $instance] [$best getName]]
        lappend ::eco_distances [list [$best getName] [expr {$best_cost / double($::micron) / max(1, [llength $spots])}]]
        set gate [list $name $kind [$best getName] [[$best getMaster] getName]]
        incr moved
      }
      lappend gates $gate
    }
    set ::eco_gates $gates
    incr moves $moved
    if {$moved == 0} {
      break
    }
  }
  utl::info ECO 38 "Spare gates moved nearer their nets: $moves."
}

# Wires of every touched net are destroyed on a routed database, so that the
# router joins the new pins.
proc eco_reroute {} {
  set names [lsort -unique $::eco_touched]
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [llength $names]
}

set eco_gates {}
set eco_distances {}

# Spares of a faster Vt count as nearer by a bonus in database units.
set eco_fast_spares {}
set eco_fast_bonus 0
