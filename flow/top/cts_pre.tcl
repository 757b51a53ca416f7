# the top's own tree settings, read before the clock tree step
if {[info exists ::env(TOP_TOOL_SETTINGS)]} {
    source $::env(TOP_TOOL_SETTINGS)
}

# estimates price the clock nets on the layers that global routing gives them
set_routing_layers -clock $::env(TOP_CLOCK_LAYERS)

# The trunk and every tree of clk are built in clock_trunk.tcl. The tree
# builder of the clock tree step gets the nets of the other clocks alone,
# since without a list it would buffer the trunk again.
source [file join [file dirname [info script]] clock_trunk.tcl]
lappend ::env(CTS_ARGS) -clk_nets $::clock_trunk::nets
