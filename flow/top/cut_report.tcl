# global route of a placed top and its load at the middle cut
read_db $::env(TOP_STAGE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file join [file dirname [info script]] fastroute.tcl]
global_route -congestion_iterations 30 -congestion_report_file $::env(TOP_CONGESTION_REPORT) -allow_congestion -verbose

# The cut runs north to south through the middle of the die, where the
# crossbar payloads between the west and east halves cross it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set cut [expr {([$die xMin] + [$die xMax]) / 2}]
set crossing [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set layers {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMin] < $cut && [$box xMax] > $cut} {
            dict set layers [[$guide getLayer] getName] 1
        }
    }
    foreach layer [dict keys $layers] {
        dict incr crossing $layer
    }
}

# The banks block M2 to M5, so below M6 only the channel's own tracks
# cross the cut. M6 crosses it over the full height.
set channel [ord::microns_to_dbu $::env(TOP_CHANNEL_HEIGHT)]
puts "middle cut at x = [ord::dbu_to_microns $cut] um"
puts [format "%-6s %8s %8s %6s" layer nets tracks load]
foreach name {M2 M4 M6} {
    set layer [$tech findLayer $name]
    set pitch [$layer getPitchY]
    if {$pitch == 0} {
        set pitch [$layer getPitch]
    }
    set height [expr {$name eq "M6" ? [$die dy] : $channel}]
    set tracks [expr {$height / $pitch}]
    set nets [expr {[dict exists $crossing $name] ? [dict get $crossing $name] : 0}]
    puts [format "%-6s %8d %8d %5.1f%%" $name $nets $tracks [expr {100.0 * $nets / $tracks}]]
}
foreach name {M3 M5 M7} {
    if {[dict exists $crossing $name]} {
        puts [format "%-6s %8d (vertical layer, guides only)" $name [dict get $crossing $name]]
    }
}
