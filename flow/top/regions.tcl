# placement regions in the channel
# The registers of every core port stay under the core's own pin span, in a
# band along the channel edge on the core's side. Each bank column keeps
# its merge slice in a band along the middle of the channel. The arbiters
# of both crossbars stand either by their own port and bank column or
# together in the middle of the row (TOP_ARBITERS). Only registers carry
# these names, and the placer keeps every other cell out of a region, so
# the bands are narrow and the logic between them is placed freely in the
# rest.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set west_width $::env(TOP_WEST_WIDTH)
set channel $::env(TOP_CHANNEL_HEIGHT)
set pitch $::env(TOP_BANK_PITCH)
set halo $::env(TOP_ROW_HALO)
set bank_height [expr {([ord::dbu_to_microns [$core dy]] - $channel) / 2}]
set channel_bottom [expr {$core_y + $bank_height + $halo}]
set channel_top [expr {$core_y + $bank_height + $channel - $halo}]
set middle [expr {($channel_bottom + $channel_top) / 2}]
set band 2.16
set edge_band 10.8
set span 75.0
set east [ord::dbu_to_microns [$core xMax]]
set first_span [expr {$core_x + $west_width + ($east - $core_x - $west_width - 8 * $span) / 2}]

proc make_region {name box} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    $region setRegionType INCLUSIVE
    return [odb::dbGroup_create $region $name]
}

set groups {}

# Each arbiter serves ports or banks along the whole row, so from the
# middle of the row its round trip to the farthest of them is about half
# as long as from its own port or bank.
set arbiters_middle [expr {[info exists ::env(TOP_ARBITERS)] && $::env(TOP_ARBITERS) eq "middle"}]
if {$arbiters_middle} {
    set row_middle [expr {($core_x + $west_width + $east) / 2}]
    set half_width [expr {$::env(TOP_ARBITER_WIDTH) / 2}]
    set depth [expr {$::env(TOP_ARBITER_HEIGHT) / 2}]
    set region [odb::dbRegion_create $block arbiters]
    $region setRegionType INCLUSIVE
    # one box on each side of the merge band
    foreach {y1 y2} [list [expr {$middle + $band}] [expr {$middle + $band + $depth}] \
            [expr {$middle - $band - $depth}] [expr {$middle - $band}]] {
        odb::dbBox_create $region {*}[lmap value [list [expr {$row_middle - $half_width}] $y1 \
            [expr {$row_middle + $half_width}] $y2] {ord::microns_to_dbu $value}]
    }
    set arbiter_group [odb::dbGroup_create $region arbiters]
    dict set groups "u_rsp_xbar.g_core\[" $arbiter_group
    dict set groups "u_req_xbar.g_bank\[" $arbiter_group
}
for {set core_index 0} {$core_index < 16} {incr core_index} {
    set x1 [expr {$first_span + ($core_index % 8) * $span}]
    if {$core_index < 8} {
        set box [list $x1 [expr {$channel_top - $edge_band}] [expr {$x1 + $span}] $channel_top]
    } else {
        set box [list $x1 $channel_bottom [expr {$x1 + $span}] [expr {$channel_bottom + $edge_band}]]
    }
    dict set groups "g_port\[$core_index\]." [make_region core_port_$core_index $box]
    if {!$arbiters_middle} {
        dict set groups "u_rsp_xbar.g_core\[$core_index\]." [dict get $groups "g_port\[$core_index\]."]
    }
}
for {set column 0} {$column < 4} {incr column} {
    set x1 [expr {$core_x + $west_width + $column * $pitch}]
    set box [list $x1 [expr {$middle - $band}] [expr {$x1 + $pitch}] [expr {$middle + $band}]]
    set group [make_region bank_column_$column $box]
    if {!$arbiters_middle} {
        dict set groups "u_req_xbar.g_bank\[$column\]." $group
        dict set groups "u_req_xbar.g_bank\[[expr {$column + 4}]\]." $group
    }
    dict set groups "u_fill_evict_merge.g_column\[$column\]." $group
}

# members by name
set members 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix [dict keys $groups] {
        if {[string first $prefix $name] == 0} {
            [dict get $groups $prefix] addInst $inst
            incr members
            break
        }
    }
}
utl::info FLW 901 "$members registers placed in [llength [$block getRegions]] regions"
