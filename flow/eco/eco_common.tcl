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
