# spare cells
# Spares stand in groups of ten, each with a tie-low that holds all their
# inputs, on a grid over the core. A denser cluster of AO22 and inverters in
# the stage-M Vt stands beside the lock logic for the B0 forwarding change.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_count 0

proc spare_group {block db name x y cells} {
  upvar spare_count spare_count
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  set index 0
  foreach master_name $cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend members $inst
    incr index
  }
  set offset 0
  foreach inst $members {
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr offset [[$inst getMaster] getWidth]
    incr spare_count
  }
}

# cluster at the centre of the stage-M lock logic, found by its registers,
# since the flat netlist keeps module names on registers alone
set sum_x 0
set sum_y 0
set found 0
foreach inst [$block getInsts] {
  if {[string match $::env(BANK_STAGE_M) [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr found
  }
}
if {$found == 0} {
  utl::error FLW 906 "No stage-M logic matches $::env(BANK_STAGE_M)."
}
set centre_x [expr {$sum_x / $found}]
set centre_y [expr {$sum_y / $found}]
set vt $::env(BANK_STAGE_M_VT)
set row [expr {round(0.27 * $micron)}]
for {set group 0} {$group < 6} {incr group} {
  set cells [lrepeat 5 AO22x1_ASAP7_75t_$vt]
  lappend cells {*}[lrepeat 5 INVx1_ASAP7_75t_$vt]
  set y [expr {$centre_y + ($group - 3) * 4 * $row}]
  spare_group $block $db spare_m_$group [expr {$centre_x - 3 * $micron}] $y $cells
}
utl::info FLW 907 [format "Stage-M spares at %.1f %.1f, over %d cells." \
  [expr {$centre_x / double($micron)}] [expr {$centre_y / double($micron)}] $found]

# SLVT groups at the B0 forward's hook points: the nets that its ECO cuts or
# reads, which the ECO's own finder locates by function in the placed
# netlist, and the tag write buffer's clock gates and valid flops, which it
# drives. Hooks within 12 um of each other share a group at their centre,
# so that each gate of the forward finds a spare of its kind within 20 um.
proc hook_location {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 944 "B0 hook $name is not in the placed bank."
  }
  return [$inst getLocation]
}
if {[info exists ::env(BANK_B0_FINDER)] && $::env(BANK_B0_FINDER) ne ""} {
  set hooks_dir $::env(RESULTS_DIR)
  write_verilog $hooks_dir/b0_hooks.v
  set liberty_args {}
  foreach pattern $::env(BANK_B0_FINDER_LIBERTY) {
    lappend liberty_args --liberty $pattern
  }
  if {[catch {exec python3 $::env(BANK_B0_FINDER) bank $hooks_dir/b0_hooks.v $hooks_dir/b0_hooks.tcl \
      {*}$liberty_args > $hooks_dir/b0_hooks.log 2>@1} message]} {
    utl::error FLW 945 "The B0 finder failed on the placed bank ($hooks_dir/b0_hooks.log): $message"
  }
  set found [dict create]
  source $hooks_dir/b0_hooks.tcl
  set points {}
  dict for {key value} $found {
    if {$key eq "leaks"} {
      continue
    }
    set roots [expr {$key eq "hit_locked" ? $value : [list $value]}]
    foreach root $roots {
      lappend points [hook_location [lindex $root 1]]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match {u_tags.g_buffer*.u_gate.u_icg} [$inst getName]] || \
        [string match {u_tags.buffer_valid*} [$inst getName]]} {
      lappend points [$inst getLocation]
    }
  }
  # greedy clusters of hooks within 12 um of a cluster's first hook
  set clusters {}
  foreach point $points {
    lassign $point px py
    set joined 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index 0] fx fy
      if {abs($px - $fx) + abs($py - $fy) <= 12 * $micron} {
        lset clusters $index [concat [lindex $clusters $index] [list $point]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend clusters [list $point]
    }
  }
  # A group of 15 a cluster, and one more for every two hooks past the
  # first, since layout repair splits the lock bit into more pieces than the
  # placed netlist has (3 at placement, 8 on the routed bank of the trial).
  set hook_cells [concat [lrepeat 5 AO22x1_ASAP7_75t_$vt] [lrepeat 4 INVx1_ASAP7_75t_$vt] \
    [lrepeat 3 NAND2x1_ASAP7_75t_$vt] [lrepeat 2 NOR2x1_ASAP7_75t_$vt] OAI22x1_ASAP7_75t_$vt]
  set index 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach point $cluster {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    set groups [expr {1 + [llength $cluster] / 2}]
    for {set group 0} {$group < $groups} {incr group} {
      set group_y [expr {$y + ($group - $groups / 2) * 4 * $row}]
      spare_group $block $db spare_m_h${index}_$group [expr {$x - 4 * $micron}] $group_y $hook_cells
    }
    utl::info FLW 946 [format "B0 hook spares spare_m_h%d at %.1f %.1f, %d groups for %d hooks." $index \
      [expr {$x / double($micron)}] [expr {$y / double($micron)}] $groups [llength $cluster]]
    incr index
  }
}

# general spares on a grid over the rows that are free of macros
set mix {AO22x1 AOI22x1 OAI22x1 NAND2x1 NOR2x1 XNOR2x1 INVx1 INVx1 BUFx2 TIEHIx1}
set mix [lmap cell $mix {string cat $cell _ASAP7_75t_L}]
set instances [llength [$block getInsts]]
set wanted [expr {int(ceil($::env(BANK_SPARE_SHARE) * $instances)) - $spare_count}]
set groups [expr {($wanted + 10) / 11}]
set rows {}
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {[$box xMax] - [$box xMin] > 10 * $micron} {
    lappend rows $box
  }
}
set step [expr {max(1, [llength $rows] / int(ceil(sqrt($groups))))}]
set placed 0
for {set index [expr {$step / 2}]} {$placed < $groups} {incr index $step} {
  set box [lindex $rows [expr {$index % [llength $rows]}]]
  set width [expr {[$box xMax] - [$box xMin]}]
  set across [expr {max(1, int(ceil(sqrt($groups))))}]
  for {set column 0} {$column < $across && $placed < $groups} {incr column} {
    set x [expr {[$box xMin] + ($column * 2 + 1) * $width / (2 * $across)}]
    spare_group $block $db spare_$placed $x [$box yMin] $mix
    incr placed
  }
}
global_connect
utl::info FLW 908 "Added $spare_count spare cells for $instances instances."
