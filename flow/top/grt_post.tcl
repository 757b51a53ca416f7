# Repair at global route takes SLVT freely, which took the share from 29%
# to 37%, so the cells with slack go back to LVT here too.
estimate_parasitics -global_routing
source [file join [file dirname [info script]] vt_recover.tcl]
estimate_parasitics -global_routing
report_tns
report_wns
