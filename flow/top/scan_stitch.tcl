# scan chains of the top's own flops
# Each scan flop is traced back through buffers and clock gates to its clock
# port. The clk flops form two chains, the north half on scan_in[16] and
# the south half on scan_in[17], and the hclk flops one on scan_in[18].
# A chain runs east over the half of its flops that lies away from the scan
# pins and back west over the other half, in strips 10 um wide, so that it
# starts and ends at the west edge beside its pins. Every flop's SE joins
# scan_en here, ahead of the scan enable tree.
set block [ord::get_db_block]
set strip [expr {10 * [$block getDbUnitsPerMicron]}]

proc clock_port {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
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
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# strips west to east, or east to west, and up and down in turn
proc serpentine {members strip westward} {
    set strips [dict create]
    foreach member $members {
        dict lappend strips [expr {[lindex $member 0] / $strip}] $member
    }
    set order [lsort -integer [dict keys $strips]]
    if {$westward} {
        set order [lreverse $order]
    }
    set ordered {}
    set up 1
    foreach index $order {
        set column [lsort -integer -index 1 [dict get $strips $index]]
        if {!$up} {
            set column [lreverse $column]
        }
        lappend ordered {*}$column
        set up [expr {!$up}]
    }
    return $ordered
}

# The flops of one clock net stay together along a chain, in serpentine
# order, and the nets follow each other in serpentine order of their
# centres. A link between two nets crosses from one branch of the tree to
# another, whose arrivals can differ by the depth of a clock gate, and
# the hold repair then buffers it.
proc serpentine_by_clock {members strip westward} {
    set groups [dict create]
    foreach member $members {
        set net [[[lindex $member 3] findITerm CLK] getNet]
        dict lappend groups [$net getName] $member
    }
    set centres {}
    dict for {name group} $groups {
        set x 0
        set y 0
        foreach member $group {
            incr x [lindex $member 0]
            incr y [lindex $member 1]
        }
        set count [llength $group]
        lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $name]
    }
    set ordered {}
    foreach centre [serpentine $centres $strip $westward] {
        lappend ordered {*}[serpentine [dict get $groups [lindex $centre 2]] $strip $westward]
    }
    return $ordered
}

# removes the buffers and ties that drove a net which nothing reads now
proc drop_dead_drivers {net} {
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} {
            return
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
            return
        }
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# scan enable, behind the port's input buffer where it has one
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [$scan_enable getITerms]
if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
        set scan_enable [[$buffer findITerm Y] getNet]
    }
}

# flops by clock port
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        utl::error FLW 930 "Scan flop [$inst getName] has no clock from clk or hclk."
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $x $y [string map {\\ {}} [$inst getName]] $inst]
}

# The banks' chains pass the top from pin to pin. Each ends in the top's clk
# flop nearest its scan_out pin, so that the output path in functional mode
# starts beside the pin and not in a bank across the die.
set clk_flops [dict get $domains clk]
set bank_chain_ends {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain] || $chain >= 16} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest -1
    set index 0
    foreach member $clk_flops {
        set distance [expr {abs([lindex $member 0] - $pin_x) + abs([lindex $member 1] - $pin_y)}]
        if {![string match $::env(TOP_SYNC_FIRST_STAGE) [lindex $member 2]] && ($nearest < 0 || $distance < $best)} {
            set nearest $index
            set best $distance
        }
        incr index
    }
    lappend bank_chain_ends $bterm [lindex $clk_flops $nearest 3]
    set clk_flops [lreplace $clk_flops $nearest $nearest]
}
set clk_flops [lsort -integer -index 1 $clk_flops]
set half [expr {[llength $clk_flops] / 2}]
set chains [list \
    16 [lrange $clk_flops $half end] \
    17 [lrange $clk_flops 0 [expr {$half - 1}]] \
    18 [dict get $domains hclk]]

foreach {chain members} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set pin_y [[[lindex [$scan_in getBPins] 0] getBBox] yMin]

    # out over the far half, back over the near one
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set low [lrange $members 0 [expr {$half - 1}]]
    set high [lrange $members $half end]
    if {abs([lindex $low end 1] - $pin_y) < abs([lindex $high 0 1] - $pin_y)} {
        set ordered [concat [serpentine_by_clock $high $strip 0] [serpentine_by_clock $low $strip 1]]
    } else {
        set ordered [concat [serpentine_by_clock $low $strip 0] [serpentine_by_clock $high $strip 1]]
    }

    # A chain must not end on a synchronizer's first stage, so the last
    # flop that is none moves to the end.
    set index [expr {[llength $ordered] - 1}]
    while {$index >= 0 && [string match $::env(TOP_SYNC_FIRST_STAGE) [lindex $ordered $index 2]]} {
        incr index -1
    }
    if {$index < 0} {
        utl::error FLW 933 "Chain $chain holds only synchronizer first stages."
    }
    set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]

    # scan_in to the first flop, QN to SI along the chain
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    foreach member $ordered {
        set inst [lindex $member 3]
        [$inst findITerm SI] connect $net
        [$inst findITerm SE] connect $scan_enable
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }

    # The netlist ties scan_out low, through a buffer, and that driver goes.
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        drop_dead_drivers $old
    }
    $scan_out connect $net
    utl::info FLW 931 "Chain $chain: [llength $ordered] flops, first [lindex $ordered 0 2], last [lindex $ordered end 2]."
}

# The chain's net keeps the pin's name unless renamed, and a DEF then reads
# it as a second driver of the pin.
foreach {bterm inst} $bank_chain_ends {
    set net [$bterm getNet]
    $bterm disconnect
    if {[$net getName] eq [$bterm getName]} {
        $net rename "[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]link"
    }
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $scan_enable
    set out [[$inst findITerm QN] getNet]
    if {$out eq "NULL"} {
        set out [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $out
    }
    $bterm connect $out
    utl::info FLW 935 "[$bterm getName] ends in [$inst getName]."
}
