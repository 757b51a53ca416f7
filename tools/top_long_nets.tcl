# layers of the top's long nets
# Global routing did not keep to the layers of set_net_routing, but the
# router does: given M6 and M7 for nets whose pins lie over 100 um apart,
# it tore up the global routes of those nets and began with 3.8 million
# markers, 3.5 million of them shorts on M6 in the channel, against 55,000
# without. The top therefore gives no net layers of its own, and drops any
# that an earlier stage gave.
set nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
        lappend nets [$net getName]
    }
}
set_net_routing -reset [get_nets $nets]
utl::info FLW 903 "Layers of set_net_routing dropped on [llength $nets] nets"
