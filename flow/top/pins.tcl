# pin plan
set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set west_width $::env(TOP_WEST_WIDTH)
set channel $::env(TOP_CHANNEL_HEIGHT)
set bank_height [expr {([ord::dbu_to_microns [$core dy]] - $channel) / 2}]

proc place_run {names layer x y dx dy} {
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}

proc port_bits {port first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "$port\[$bit\]"
    }
    return $names
}

# core ports
# Each core has its own 75 um span on M7, cores 0 to 7 west to east on
# the north edge and 8 to 15 on the south edge, centred over the banks.
set core_fields {
    core_req_valid 1 core_req_op 2 core_req_tag 4 core_req_addr 33
    core_req_be 8 core_req_wdata 64 core_req_stop 1
    core_rsp_valid 1 core_rsp_kind 2 core_rsp_tag 4 core_rsp_rdata 64
    core_rsp_stop 1
}
set span 75.0
set core_pitch 0.384
set first_span [expr {$core_x + $west_width + ([ord::dbu_to_microns [$core xMax]] - $core_x - $west_width - 8 * $span) / 2}]
for {set core 0} {$core < 16} {incr core} {
    set names {}
    foreach {port width} $core_fields {
        if {$width == 1} {
            lappend names "$port\[$core\]"
        } else {
            lappend names {*}[port_bits $port [expr {$core * $width}] $width]
        }
    }
    set length [expr {([llength $names] - 1) * $core_pitch}]
    set x [expr {$first_span + ($core % 8) * $span + ($span - $length) / 2}]
    set y [expr {$core < 8 ? $die_height : 0}]
    place_run $names M7 $x $y $core_pitch 0
}

# miss-unit link, centred on the channel on the west edge
set link_names {}
foreach port {mu_out_valid mu_out_ready mu_out_cmd mu_out_last} {
    lappend link_names $port
}
lappend link_names {*}[port_bits mu_out_id 0 4] {*}[port_bits mu_out_addr 0 30] {*}[port_bits mu_out_data 0 128]
foreach port {mu_in_valid mu_in_ready mu_in_last} {
    lappend link_names $port
}
lappend link_names {*}[port_bits mu_in_id 0 4] {*}[port_bits mu_in_data 0 128]
set link_pitch 0.192
set link_top [expr {$core_y + $bank_height + $channel / 2 + [llength $link_names] * $link_pitch / 2}]
place_run $link_names M6 0 $link_top 0 -$link_pitch

# AHB-Lite slave above the link
set ahb_names {hclk hresetn ahb_hsel ahb_hwrite ahb_hmastlock ahb_hready ahb_hreadyout ahb_hresp}
lappend ahb_names {*}[port_bits ahb_htrans 0 2] {*}[port_bits ahb_hsize 0 3] {*}[port_bits ahb_hburst 0 3]
lappend ahb_names {*}[port_bits ahb_hprot 0 4] {*}[port_bits ahb_haddr 0 12]
lappend ahb_names {*}[port_bits ahb_hwdata 0 32] {*}[port_bits ahb_hrdata 0 32]
set west_pitch 0.384
place_run $ahb_names M6 0 [expr {$link_top + 6.0}] 0 $west_pitch

# scan below the link
set scan_names {scan_en test_mode}
lappend scan_names {*}[port_bits scan_in 0 19] {*}[port_bits scan_out 0 19]
set link_bottom [expr {$link_top - [llength $link_names] * $link_pitch}]
place_run $scan_names M6 0 [expr {$link_bottom - 6.0}] 0 -$west_pitch

# clk and rst_n enter at the southwest corner, where the chip's clock
# spine ends
place_run {clk rst_n} M6 0 1.5 0 1.5

# every port has its place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place in the pin plan"
    }
}
