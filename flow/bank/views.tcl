# timing view of one corner, and the abstract, from a built stage
# Each corner runs in a session of its own, since with several loaded every
# view gets the slow corner's clock to output. The SDC is read without its
# drivers, which the view would otherwise count into every arc.
set corner $::env(BANK_VIEW_CORNER)
foreach library $::env(BANK_VIEW_LIBERTY) {
  read_liberty $library
}
read_db $::env(BANK_STAGE_DB)
set core [[ord::get_db_block] getCoreArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
puts [format "core %.3f x %.3f um" [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}]]

set ::env(BANK_SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(BANK_VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(BANK_SPEF)] && [file exists $::env(BANK_SPEF)]} {
  read_spef $::env(BANK_SPEF)
} else {
  estimate_parasitics -placement
}

file mkdir $::env(BANK_VIEW_DIR)
write_timing_model -library_name tywyn_bank_$corner -cell_name tywyn_bank $::env(BANK_VIEW_DIR)/tywyn_bank_$corner.lib
if {$corner eq "slow"} {
  source [file join [file dirname [info script]] supply_pins.tcl]
  write_abstract_lef -bloat_occupied_layers $::env(BANK_VIEW_DIR)/tywyn_bank.lef
}
