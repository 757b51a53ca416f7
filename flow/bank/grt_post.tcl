# repeaters between the logic columns, then their nets routed again
global_route -start_incremental
source $::env(BANK_FLOW)/crossings.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_crossings.rpt
