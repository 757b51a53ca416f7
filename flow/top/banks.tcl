# bank columns
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set west_width $::env(TOP_WEST_WIDTH)
set pitch $::env(TOP_BANK_PITCH)
set channel $::env(TOP_CHANNEL_HEIGHT)

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tywyn_bank"} {
        regexp {(\d+)\D*$} [$inst getName] -> index
        lappend banks [list $index $inst]
    }
}
if {[llength $banks] != 8} {
    error "expected 8 instances of tywyn_bank, found [llength $banks]"
}

set master [[lindex $banks 0 1] getMaster]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]
set gap [expr {$pitch - $bank_width}]

# banks 0 to 3 form the north row and 4 to 7 the south row, west to east.
# The south row is mirrored so that every bank's pin edge faces the channel.
foreach entry [lsort -integer -index 0 $banks] {
    lassign $entry index inst
    set x [expr {$core_x + $west_width + ($index % 4) * $pitch}]
    if {$index < 4} {
        set y [expr {$core_y + $bank_height + $channel}]
        set orientation R0
    } else {
        set y $core_y
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# column gaps stay empty
for {set column 1} {$column < 4} {incr column} {
    set x1 [expr {$core_x + $west_width + $column * $pitch - $gap}]
    set x2 [expr {$x1 + $gap}]
    create_blockage -region [list $x1 $core_y $x2 [expr {$core_y + $bank_height}]]
    create_blockage -region [list $x1 [expr {$core_y + $bank_height + $channel}] $x2 [expr {$core_y + 2 * $bank_height + $channel}]]
}
