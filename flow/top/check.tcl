# floorplan check of a placed or routed top
# Reads TOP_CHECK_DEF with the platform LEFs and the bank abstract, and
# prints a line for each rule. Exits 1 if any fails.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_CHECK_BANK_LEF)
read_def $::env(TOP_CHECK_DEF)

set block [ord::get_db_block]
set failures 0

proc result {ok rule text} {
    upvar #0 failures failures
    if {$ok} {
        puts "PASS $rule: $text"
    } else {
        puts "FAIL $rule: $text"
        incr failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# outline
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($ratio - 2.0) < 0.05}] outline [format "die %.3f x %.3f um, ratio %.3f" [microns [$die dx]] [microns [$die dy]] $ratio]

# banks in two rows of four, north row R0 and south row MX
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tywyn_bank"} {
        regexp {(\d+)\D*$} [$inst getName] -> index
        dict set banks $index $inst
    }
}
result [expr {[dict size $banks] == 8}] banks "[dict size $banks] instances of tywyn_bank"
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set column_x {}
dict for {index inst} $banks {
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $middle_y}]
    set orientation [$inst getOrient]
    set want [expr {$index < 4 ? "R0" : "MX"}]
    set ok [expr {$orientation eq $want && $north == ($index < 4) && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    result $ok bank_place "[$inst getName] $orientation at ([microns [$box xMin]], [microns [$box yMin]])"
    dict lappend column_x [expr {$index % 4}] [$box xMin] [$box xMax]
}

# column gaps
set previous ""
foreach column {0 1 2 3} {
    set xs [lsort -integer -unique [dict get $column_x $column]]
    result [expr {[llength $xs] == 2}] column_align "column $column banks share x"
    if {$previous ne ""} {
        set gap [microns [expr {[lindex $xs 0] - $previous}]]
        result [expr {$gap > 0 && $gap <= 12.0}] column_gap [format "gap west of column %d is %.3f um" $column $gap]
        set x1 $previous
        set x2 [lindex $xs 0]
        set inside 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            if {[$box xMax] > $x1 && [$box xMin] < $x2} {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                foreach bank [dict values $banks] {
                    set bank_box [$bank getBBox]
                    if {$y > [$bank_box yMin] && $y < [$bank_box yMax]} {
                        incr inside
                        break
                    }
                }
            }
        }
        result [expr {$inside == 0}] gap_empty "$inside cells in the gap west of column $column"
    }
    set previous [lindex $xs 1]
}

# pins
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $layer]
}
set core_fail 0
set span_previous {}
for {set core 0} {$core < 16} {incr core} {
    set xs {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match core_* $name] || ![regexp {\[(\d+)\]$} $name -> bit]} {
            continue
        }
        set width [expr {[string match *addr* $name] ? 33 : [string match *wdata* $name] || [string match *rdata* $name] ? 64 : [string match *_be* $name] ? 8 : [string match *tag* $name] ? 4 : [string match *_op* $name] || [string match *kind* $name] ? 2 : 1}]
        if {$bit / $width != $core} {
            continue
        }
        lassign [pin_place $name] x y layer
        set edge_ok [expr {$core < 8 ? $y >= [$die yMax] - 1000 : $y <= [$die yMin] + 1000}]
        if {$layer ne "M7" || !$edge_ok} {
            incr core_fail
        }
        lappend xs $x
    }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    if {[microns [expr {$high - $low}]] > 75.0} {
        incr core_fail
    }
    if {$core % 8 != 0 && $low <= [lindex $span_previous 1]} {
        incr core_fail
    }
    set span_previous [list $low $high]
}
result [expr {$core_fail == 0}] core_pins "core_* on M7, cores 0 to 7 north and 8 to 15 south, each within 75 um and in core order ($core_fail faults)"

set west_fail 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match mu_* $name] || [string match ahb_* $name]} {
        lassign [pin_place $name] x y layer
        if {$layer ne "M6" || $x > [$die xMin] + 1000} {
            incr west_fail
        }
    }
}
result [expr {$west_fail == 0}] west_pins "mu_* and ahb_* on the west edge on M6 ($west_fail faults)"

foreach name {clk rst_n} {
    lassign [pin_place $name] x y layer
    set distance [microns [expr {($x - [$die xMin]) + ($y - [$die yMin])}]]
    result [expr {$distance <= 10.0}] corner_pins [format "%s %.2f um from the southwest corner" $name $distance]
}

# routing layers of the flow
set config [open $::env(TOP_CHECK_CONFIG)]
set top_layer ""
set sync_first_stage ""
while {[gets $config line] >= 0} {
    regexp {^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> top_layer
    regexp {^export\s+TOP_SYNC_FIRST_STAGE\s*\??=\s*(\S+)} $line -> sync_first_stage
}
close $config
result [expr {$top_layer eq "M7"}] routing_layers "MAX_ROUTING_LAYER $top_layer"

# the top's own scan chains, from scan_in to scan_out through buffers and
# inverters, each on one clock
proc chain_step {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match SDFH* $name] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found [list net [$out getNet]]
                }
            }
        }
    }
    return $found
}

proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$gate findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set iterm [$gate findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# The banks' chains end in a top flop beside their scan_out pin, traced
# from the bank's scan_out pin.
set starts {}
foreach {chain clock} {16 clk 17 clk 18 hclk} {
    lappend starts $chain $clock [[$block findBTerm "scan_in\[$chain\]"] getNet]
}
for {set chain 0} {$chain < 16} {incr chain} {
    set bank [$block findInst "u_bank[expr {$chain / 2}]"]
    lappend starts $chain clk [[$bank findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
}

set on_chains [dict create]
foreach {chain clock start} $starts {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set queue [list $start]
    set flops {}
    set ended 0
    while {[llength $queue] && [llength $flops] < 100000} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        if {[lsearch -exact [$net getBTerms] $scan_out] >= 0} {
            set ended 1
        }
        foreach item [chain_step $net] {
            lassign $item kind object
            if {$kind eq "net"} {
                lappend queue $object
            } else {
                lappend flops $object
                dict incr on_chains [$object getName]
                lappend queue [[$object findITerm QN] getNet]
            }
        }
    }
    set clocks [lsort -unique [lmap flop $flops {clock_port $flop}]]
    set first [expr {[llength $flops] ? [string map {\\ {}} [[lindex $flops 0] getName]] : "none"}]
    set last [expr {[llength $flops] ? [string map {\\ {}} [[lindex $flops end] getName]] : "none"}]
    set ok [expr {$ended && [llength $flops] > 0 && $clocks eq $clock && ![string match $sync_first_stage $last]}]
    result $ok scan_chain "chain $chain on $clocks: [llength $flops] flops, first $first, last $last[expr {$ended ? {} : {, no scan_out}}]"
}
set scan_flops 0
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        incr scan_flops
    } elseif {[string match DFF* $name]} {
        incr plain
    }
}
set twice [llength [lsearch -all -inline -not [dict values $on_chains] 1]]
result [expr {[dict size $on_chains] == $scan_flops && $twice == 0 && $plain == 0}] scan_flops \
    "$scan_flops scan flops, [dict size $on_chains] on chains, $twice on more than one, $plain plain flops"

# utilization of cells, taps and banks over the core
set core [$block getCoreArea]
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "INFO utilization: %.1f%% of the %.0f um2 core" [expr {100 * $area / $core_area}] [expr {$core_area / 1e6}]]

if {$failures} {
    puts "$failures rules failed"
    exit 1
}
