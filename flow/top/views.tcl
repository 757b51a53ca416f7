# hand-off timing view of one corner, and the abstract, from the routed top
# Each corner runs in a session of its own, with the banks' view of the same
# corner, since with several corners loaded every view gets the slow clock
# to output. The SDC is read without its drivers, which the view would
# otherwise count into every arc.
set corner $::env(TOP_VIEW_CORNER)
foreach library $::env(TOP_VIEW_LIBERTY) {
  read_liberty $library
}
read_lef $::env(TOP_VIEW_BANK_LEF)
read_db $::env(TOP_STAGE_DB)

set ::env(TOP_SDC_NO_DRIVERS) 1
read_sdc $::env(TOP_VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(TOP_SPEF)

file mkdir $::env(TOP_VIEW_DIR)
write_timing_model -library_name tywyn_l1_$corner -cell_name tywyn_l1 $::env(TOP_VIEW_DIR)/tywyn_l1_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEW_DIR)/tywyn_l1.lef
}
