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
