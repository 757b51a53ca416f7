set root [file normalize [file dirname [info script]]/../..]
set build $root/build
set signoff $build/signoff
set level $::env(PATH_LEVEL)
set report $::env(PATH_REPORT)

# libraries
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lib_dir $platform/lib/NLDM
# sign-off reads its own copies of the SEQ libraries
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set library [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
        if {$group eq "SEQ"} {
            set library $signoff/tywyn_l1/liberty$lib_dir/[file tail $library]
        }
        read_liberty $library
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x28.lib

# design
# The top level is read from the routed DEF with the banks' timing views,
# as sign-off reads it, and needs openroad. Flat, sta reads sign-off's
# netlists of both levels.
if {$level eq "top"} {
    set lef_dir $platform/lef
    read_liberty $build/flow_bank/views/tywyn_bank_slow.lib
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L R SL SRAM} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $build/flow_bank/views/tywyn_bank.lef
    read_lef $lef_dir/fakeram_256x128.lef
    read_lef $lef_dir/fakeram7_64x28.lef
    read_def $build/flow_top/final/tywyn_l1.def
} else {
    read_verilog $signoff/tywyn_bank/layout/final.v
    read_verilog $signoff/tywyn_l1/layout/final.v
    link_design tywyn_l1
}

# constraints
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set here [pwd]
cd $root
source constraints/tywyn_l1/func.sdc
cd $here
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# The banks' own SDC doubles the derate of the macros, which have a typical
# view only, and flat timing must do the same.
if {$level eq "flat"} {
    set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
    set_timing_derate -early 0.90 -cell_delay $macros
    set_timing_derate -late 1.10 -cell_delay $macros
}

# parasitics
read_spef $signoff/tywyn_l1/parasitics/SS.spef
if {$level eq "flat"} {
    foreach bank {0 1 2 3 4 5 6 7} {
        read_spef -path u_bank$bank $signoff/tywyn_bank/parasitics/SS.spef
    }
}

# classes
set port_registers {}
foreach cell [all_registers -cells] {
    if {[string match g_port* [get_full_name $cell]]} {
        lappend port_registers $cell
    }
}
set heads [get_cells {g_port*.u_port.head_request* g_port*.u_port.head_release*}]
set request_inputs {}
foreach pin [get_pins u_bank*/req_*] {
    if {[get_property $pin direction] eq "input"} {
        lappend request_inputs $pin
    }
}
set response_outputs [get_pins {u_bank*/rsp_valid u_bank*/rsp_core* u_bank*/rsp_kind* u_bank*/rsp_tag* u_bank*/rsp_rdata*}]
set grant_outputs [get_pins {u_bank*/gnt_valid u_bank*/gnt_core* u_bank*/gnt_tag*}]
set bank_ready [get_pins {u_bank*/req_ready u_bank*/req_release_ready}]
set head_gates [get_pins -of_objects $heads -filter "direction == input"]

# At the top a bank input pin is an endpoint. Flat, the path goes on to a
# register inside the bank.
set into [expr {$level eq "top" ? "-to" : "-through"}]

file delete $report
proc worst {name args} {
    set file [open $::report a]
    puts $file "=== $name"
    close $file
    report_checks -path_delay max {*}$args -format full_clock_expanded \
        -fields {slew cap fanout input_pin net} -digits 4 >> $::report
}
worst response -through $response_outputs $into [get_pins u_bank*/rsp_ready]
worst grant_response -through $grant_outputs $into [get_pins u_bank*/rsp_ready]
worst grant -through $grant_outputs $into [get_pins u_bank*/gnt_ready]
worst request -from $port_registers $into $request_inputs
worst request_arbiter -from $heads $into $request_inputs
worst request_grant -from $port_registers -to $head_gates
worst ready_grant -through $bank_ready -to $head_gates
