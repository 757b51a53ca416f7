# repeaters between the logic columns and buffers at the ports that the
# repairs left without one, then their nets routed again
global_route -start_incremental
source $::env(BANK_FLOW)/crossings.tcl
source $::env(BANK_FLOW)/../port_buffers.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_crossings.rpt
