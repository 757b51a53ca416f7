set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)

# libraries, standard cells first and macros last
foreach library $::env(SYNTH_LIBERTY) {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# registers keep their names and polarity for the equivalence and rtl checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {[info exists ::env(SYNTH_RESET)]} {
  set_reset_inputs $::env(SYNTH_RESET)
}

set rtl_options [list -top $top -include $::env(SYNTH_INCLUDE)]
foreach module [split [string trim [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]]] {
  if {$module ne ""} {
    lappend rtl_options -blackbox $module
  }
}
read_rtl {*}$rtl_options $::env(SYNTH_RTL)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize
report_results
report_results > [file rootname $output].results.txt
report_cell_usage > [file rootname $output].cells.txt
report_checks -path_count 20 > [file rootname $output].paths.txt
write_netlist $output
