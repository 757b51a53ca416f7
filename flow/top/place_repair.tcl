# setup repair at placement, so that the placed top is judged repaired
# The stage does not set the bars itself, so RVT would come back.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
