# timing, clock and cell figures of one stage of the top
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach library $::env(TOP_SLOW_LIBERTY) {
    read_liberty -corner slow $library
}
foreach library $::env(TOP_FAST_LIBERTY) {
    read_liberty -corner fast $library
}
read_db $::env(TOP_STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_REPORT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
switch $::env(TOP_PARASITICS) {
    placement {estimate_parasitics -placement}
    global {estimate_parasitics -global_routing}
    extracted {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    }
}

# summary
puts "summary"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# worst paths by end point
report_checks -path_delay max -corner slow -group_path_count 30 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 1 -digits 1 -fields {fanout cap slew}

# clock latency and skew, at the top's registers and with the banks' own trees
report_clock_latency -clock clk -digits 1
report_clock_latency -clock clk -include_internal_latency -digits 1
report_clock_skew -clock clk -digits 1
report_clock_skew -clock clk -hold -digits 1

# cells
set block [ord::get_db_block]
set cells 0
set slvt 0
set spares 0
set hold 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[$master getType] ne "CORE" || [string match FILLER* $name] || [string match TAPCELL* $name]} {
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
    }
    if {[string match hold* [$inst getName]]} {
        incr hold
    }
}
set instances 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        incr instances
    }
}
puts [format "cells %d, SLVT %d (%.1f%%), spares %d (%.2f%% of %d instances), hold buffers %d" \
    $cells $slvt [expr {100.0 * $slvt / $cells}] $spares [expr {100.0 * $spares / $instances}] $instances $hold]
