# macro placement by query
# Data macros stand along the north edge in two mirrored pairs (MY then R0), so
# that each pair's pin edges face a shared logic column. The tag macros stand
# in two stacks below the outer data macros, pins facing the lock logic in the
# middle. The middle of the band stays free of macros, since most wires from
# west to east must pass there below M6.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set site_width 0.054
set row_height 0.27
set halo_y $::env(MACRO_ROWS_HALO_Y)

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

set data [macros_of $block fakeram_256x128]
set tags [macros_of $block fakeram7_64x28]
if {[llength $data] != 4 || [llength $tags] != 4} {
  utl::error FLW 902 "Expected four data and four tag macros, found [llength $data] and [llength $tags]."
}

# data row, BANK_DATA_TOP_GAP below the north edge
set data_master [[lindex $data 0] getMaster]
set data_width [expr {[$data_master getWidth] / double($micron)}]
set data_height [expr {[$data_master getHeight] / double($micron)}]
set top_gap $::env(BANK_DATA_TOP_GAP)
set data_y [expr {$core_bottom + [snap [expr {$core_top - $top_gap - $data_height - $core_bottom}] $row_height]}]
set column [expr {($core_right - $core_left - 4 * $data_width) / 2.0}]
set data_x [list $core_left \
  [expr {$core_left + $data_width + $column}] \
  [expr {$core_left + 2 * $data_width + $column}] \
  [expr {$core_right - $data_width}]]
set data_orient {MY R0 MY R0}

# the stock macro placer has run before this step, so its result is undone,
# with the blockages that it left round its own macro places
foreach inst [concat $data $tags] {
  $inst setPlacementStatus UNPLACED
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

foreach inst $data x $data_x orient $data_orient {
  set x [expr {$core_left + [snap [expr {$x - $core_left}] $site_width]}]
  place_macro -macro_name [$inst getName] -location [list $x $data_y] -orientation $orient
}

# tag stacks under the outer data macros, flush with the core edges
set tag_master [[lindex $tags 0] getMaster]
set tag_width [expr {[$tag_master getWidth] / double($micron)}]
set tag_height [expr {[$tag_master getHeight] / double($micron)}]
set tag_top [expr {$data_y - 2 * $halo_y}]
set upper_y [expr {$core_bottom + [snap [expr {$tag_top - $tag_height - $core_bottom}] $row_height]}]
set lower_y [expr {$core_bottom + [snap [expr {$upper_y - $tag_height - $core_bottom}] $row_height]}]
set west_x $core_left
set east_x [expr {$core_left + [snap [expr {$core_right - $tag_width - $core_left}] $site_width]}]
foreach inst $tags x [list $west_x $west_x $east_x $east_x] y [list $upper_y $lower_y $upper_y $lower_y] \
  orient {MY MY R0 R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# logic columns
# A net that both columns read (the write buffers feed every way's data mux)
# can only cross from one column to the other through the band, since no
# horizontal layer passes over the macros below M6. Partial blockages keep the
# columns sparse in global placement, so that such drivers are placed in the
# band and each column holds only its own macros' muxes and hold buffers.
# They are removed after global placement (place_post.tcl).
set column_bottom [expr {round($data_y * $micron)}]
set column_top [expr {round(($data_y + $data_height) * $micron)}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
set edges [list [$core xMin]]
foreach inst $data {
  lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
lappend edges [$core xMax]
foreach {left right} $edges {
  if {$right - $left > 4 * $halo_x} {
    set blockage [odb::dbBlockage_create $block [expr {$left + $halo_x}] $column_bottom \
      [expr {$right - $halo_x}] $column_top]
    $blockage setMaxDensity $::env(BANK_COLUMN_DENSITY)
  }
}

foreach inst [concat $data $tags] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 903 [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
}

# north margin
# Between the core's top and the die's edge a strip of half a micron runs over
# the middle data macros. The global router took it for wires between the two
# logic columns and overflowed there, so its horizontal layers are closed.
set die [$block getDieArea]
set tech [ord::get_db_tech]
foreach layer_name {M2 M4} {
  set layer [$tech findLayer $layer_name]
  odb::dbObstruction_create $block $layer [[[lindex $data 1] getBBox] xMin] [$core yMax] \
    [[[lindex $data 2] getBBox] xMax] [$die yMax]
}
