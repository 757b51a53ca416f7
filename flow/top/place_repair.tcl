# setup repair at placement, so that the placed top is judged repaired
if {[info exists ::env(TOP_TOOL_SETTINGS)]} {
    source $::env(TOP_TOOL_SETTINGS)
}
# The stage does not set the bars itself, so RVT would come back.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement
source [file join [file dirname [info script]] .. vt_recover.tcl]
estimate_parasitics -placement
report_tns
report_wns
