source [file join [file dirname [info script]] layout.tcl]

# netlist without the physical cells, which have no function
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(CHECK_NETLIST)

# ASAP7 has one set of extraction rules, so the one SPEF serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
puts "PASS $::env(CHECK_NAME): final netlist and parasitics written ([file size $::env(CHECK_NETLIST)] and [file size $::env(CHECK_SPEF)] bytes)"
