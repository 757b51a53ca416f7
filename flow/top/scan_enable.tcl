# scan enable tree
# Repair alone buffered scan_en as a string of up to 17 buffers, about
# 500 ps from the port to the far flops, which missed the clock gates' SE
# after the clock tree. Here its loads get a tree of three levels, BUFx4 over
# 10 um tiles of at most 24 loads, then BUFx12f over 40 um and 160 um tiles
# of at most 16, and the port's input buffer drives the top level, which
# placement repair then gives its repeaters.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1} {
    set buffer [[lindex $port_loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
        set scan_enable [[$buffer findITerm Y] getNet]
    }
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Loads are split into square tiles, and a tile with more than the limit
# into runs west to east. Each gets a buffer at the centre of its loads.
proc tile_buffers {loads tile limit master_name prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set tiles [dict create]
    foreach iterm $loads {
        lassign [iterm_location $iterm] x y
        dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $x $y $iterm]
    }
    set inputs {}
    set index 0
    dict for {key members} $tiles {
        set members [lsort -integer -index 0 $members]
        set runs [expr {([llength $members] + $limit - 1) / $limit}]
        set size [expr {([llength $members] + $runs - 1) / $runs}]
        for {set first 0} {$first < [llength $members]} {incr first $size} {
            set run [lrange $members $first [expr {$first + $size - 1}]]
            set buffer [odb::dbInst_create $block $master ${prefix}_$index]
            set net [odb::dbNet_create $block ${prefix}_${index}_net]
            [$buffer findITerm Y] connect $net
            set sum_x 0
            set sum_y 0
            foreach member $run {
                lassign $member x y iterm
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $net
            }
            $buffer setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
            $buffer setPlacementStatus PLACED
            lappend inputs [$buffer findITerm A]
            incr index
        }
    }
    return $inputs
}

# Global placement has already buffered the few loads that the netlist
# gave scan_en (clock gates and banks), as a string across the channel.
# Those buffers go, and their loads join the tree.
set loads {}
set string {}
set queue [list $scan_enable]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend string $inst
            lappend queue [[$inst findITerm Y] getNet]
        } else {
            lappend loads $iterm
        }
    }
}
foreach inst $string {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

set leaves [tile_buffers $loads [expr {10 * $micron}] 24 BUFx4_ASAP7_75t_L scan_en_leaf]
set middles [tile_buffers $leaves [expr {40 * $micron}] 16 BUFx12f_ASAP7_75t_L scan_en_middle]
set branches [tile_buffers $middles [expr {160 * $micron}] 16 BUFx12f_ASAP7_75t_L scan_en_branch]
foreach iterm $branches {
    $iterm connect $scan_enable
}
global_connect
utl::info FLW 934 "Scan enable tree: [llength $loads] loads, [llength $string] buffers removed,\
    then [llength $leaves], [llength $middles] and [llength $branches] buffers."
