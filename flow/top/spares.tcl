# spare cells
# Spares stand in groups, each with a tie-low that holds all their inputs,
# on a grid over the channel and the west column. A cluster stands beside
# the register file for the B0 refusal bit. Spare scan flops hang on the
# ungated clk and hclk nets, which become leaves of the clock trees, and
# the stitch that follows joins their SI and SE.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

proc spare_group {name x y cells clock_nets} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]
    set index 0
    foreach cell $cells {
        lassign [split $cell :] master_name clock
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$index]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            switch [[$iterm getMTerm] getName] {
                CLK {$iterm connect [dict get $clock_nets $clock]}
                SE -
                SI {}
                default {$iterm connect $low}
            }
        }
        lappend members $inst
        incr index
    }

    # A dont_touch flop stops the tree builder, so only gates and ties
    # are held.
    set offset 0
    foreach inst $members {
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        incr offset [[$inst getMaster] getWidth]
    }
    return [llength $cells]
}

proc group_width {cells} {
    set width 0
    foreach cell $cells {
        incr width [[[ord::get_db] findMaster [lindex [split $cell :] 0]] getWidth]
    }
    return $width
}

# ungated clock nets, which only the clock tree will buffer
set clock_nets [dict create]
foreach port {clk hclk} {
    dict set clock_nets $port [[$block findBTerm $port] getNet]
}

# instances, and those of the west column
set core [$block getCoreArea]
set west_edge [expr {[$core xMin] + round($::env(TOP_WEST_WIDTH) * $micron)}]
set instances 0
set west 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        incr instances
        if {[lindex [$inst getLocation] 0] < $west_edge} {
            incr west
        }
    }
}
set spare_count 0

# register file cluster, at the centre of the registers it names
set sum_x 0
set sum_y 0
set found 0
foreach inst [$block getInsts] {
    if {[string match $::env(TOP_REGISTER_FILE) [string map {\\ {}} [$inst getName]]]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr found
    }
}
if {$found == 0} {
    utl::error FLW 921 "No register matches $::env(TOP_REGISTER_FILE)."
}
set centre_x [expr {$sum_x / $found}]
set centre_y [expr {$sum_y / $found}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set cluster_mix {AO22x1 AOI22x1 OAI22x1 NAND2x1 NOR2x1 NAND2x1 NOR2x1 XNOR2x1 INVx1 BUFx2}
set cluster_mix [lmap cell $cluster_mix {string cat $cell _ASAP7_75t_L}]
for {set group 0} {$group < 4} {incr group} {
    set cells $cluster_mix
    if {$group < 2} {
        lappend cells SDFHx1_ASAP7_75t_L:clk
    }
    set y [expr {$centre_y + ($group - 2) * 2 * $row_height}]
    incr spare_count [spare_group spare_rf_$group [expr {$centre_x - 2 * $micron}] $y $cells $clock_nets]
}
utl::info FLW 922 [format "Register file spares at %.1f %.1f, beside %d registers." \
    [expr {$centre_x / double($micron)}] [expr {$centre_y / double($micron)}] $found]

# two hclk spare flops at the centre of the AHB-Lite slave's registers
set sum_x 0
set sum_y 0
set found 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq [dict get $clock_nets hclk]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr found
    }
}
if {$found == 0} {
    utl::error FLW 923 "No flop hangs on the ungated hclk net."
}
set cells [lrepeat 2 SDFHx1_ASAP7_75t_L:hclk]
lappend cells INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
incr spare_count [spare_group spare_ahb [expr {$sum_x / $found}] [expr {$sum_y / $found}] $cells $clock_nets]

# The grid avoids the placement regions, which the placer keeps for their
# own registers.
set region_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc free_spot {x y width rows region_boxes} {
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set height [$site getHeight]
    set bottom [[[ord::get_db_block] getCoreArea] yMin]
    set row_y [expr {$bottom + ($y - $bottom) / $height * $height}]
    if {![dict exists $rows $row_y]} {
        return ""
    }
    foreach span [dict get $rows $row_y] {
        lassign $span x1 x2
        if {$x < $x1 || $x + $width > $x2} {
            continue
        }
        foreach box $region_boxes {
            lassign $box rx1 ry1 rx2 ry2
            if {$x < $rx2 && $x + $width > $rx1 && $row_y < $ry2 && $row_y + $height > $ry1} {
                return ""
            }
        }
        return [list [expr {$x - ($x - $x1) % [$site getWidth]}] $row_y]
    }
    return ""
}

# general spares, one clk spare flop in every twelfth group
set mix {AO22x1 AOI22x1 OAI22x1 NAND2x1 NOR2x1 XNOR2x1 INVx1 INVx1 BUFx2 TIEHIx1}
set mix [lmap cell $mix {string cat $cell _ASAP7_75t_L}]
set flop_mix [concat $mix SDFHx1_ASAP7_75t_L:clk]
set flop_every 12
set wanted [expr {int(ceil($::env(TOP_SPARE_SHARE) * $instances)) - $spare_count}]
set groups [expr {($wanted + [llength $mix] - 1) / [llength $mix]}]

set rows [dict create]
foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set width [group_width $flop_mix]

# The west column and the channel share the groups as they share the
# instances. In each, the pitch starts from the row area and shrinks until
# enough spots are free, and an even share of those spots is taken.
proc grid_spots {x1 x2 groups width rows region_boxes} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set area 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set overlap [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
        if {$overlap > 0} {
            set area [expr {$area + double($overlap) * [$box dy]}]
        }
    }
    set pitch [expr {sqrt($area / $groups)}]
    while 1 {
        set spots {}
        for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
            for {set x [expr {$x1 + $pitch / 2}]} {$x + $width < $x2} {set x [expr {$x + $pitch}]} {
                set spot [free_spot [expr {int($x)}] [expr {int($y)}] $width $rows $region_boxes]
                if {$spot ne ""} {
                    lappend spots $spot
                }
            }
        }
        if {[llength $spots] >= $groups} {
            set count [llength $spots]
            return [lmap index [lsearch -all $spots *] {
                expr {$index * $groups / $count == ($index + 1) * $groups / $count ? [continue] : [lindex $spots $index]}
            }]
        }
        set pitch [expr {0.95 * $pitch}]
    }
}

set west_groups [expr {int(ceil(double($groups) * $west / $instances))}]
set spots [concat \
    [grid_spots [$core xMin] $west_edge $west_groups $width $rows $region_boxes] \
    [grid_spots $west_edge [$core xMax] [expr {$groups - $west_groups}] $width $rows $region_boxes]]

set index 0
foreach spot $spots {
    set cells [expr {$index % $flop_every == $flop_every / 2 ? $flop_mix : $mix}]
    incr spare_count [spare_group spare_$index {*}$spot $cells $clock_nets]
    incr index
}
global_connect
utl::info FLW 924 "Added $spare_count spare cells in [expr {$index + 5}] groups for $instances instances,\
    $west_groups groups in the west column."
