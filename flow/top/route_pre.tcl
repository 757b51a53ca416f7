# no net keeps layers of its own in detailed routing either
if {[info exists ::env(TOP_LONG_NETS)]} {
    source $::env(TOP_LONG_NETS)
}
