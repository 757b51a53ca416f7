# Repair at global route takes SLVT freely, which took the share from 29%
# to 37%, so the cells with slack go back to LVT here too.
estimate_parasitics -global_routing
source [file join [file dirname [info script]] .. vt_recover.tcl]
# ports that the repairs left without a buffer get one, and the new
# nets are routed
global_route -start_incremental
source [file join [file dirname [info script]] .. port_buffers.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_ports.rpt
estimate_parasitics -global_routing
report_tns
report_wns
