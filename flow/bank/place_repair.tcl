set ::bank_repair_args {}
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
  source $::env(LAYOUT_TOOL_SETTINGS)
}

# setup repair at placement
# The stock flow repairs timing only after the clock tree. Repairing here
# gives placed figures that can be judged, and a smaller repair later.
repair_timing_helper -setup {*}$::bank_repair_args
