# layers of the top's long nets
# Nets whose pins lie more than 100 um apart are the crossbar payloads and
# loops, which run on M6 and M7 over the banks so that the channel's lower
# layers stay free for its own logic. The router leaves that range only on
# the way into pins.
set block [ord::get_db_block]
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) > [ord::microns_to_dbu 100]} {
        lappend long_nets [$net getName]
    }
}
set_net_routing -layers M6-M7 [get_nets $long_nets]
utl::info FLW 903 "[llength $long_nets] nets kept on M6 and M7"
