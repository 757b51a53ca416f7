# SLVT back to LVT where the slack allows
# Repair takes SLVT wherever it gains a little, which went past the 28%
# share that the specification allows. Cells whose every output keeps
# this much slack go back to their LVT twin, the most slack first, until
# the share is met. The slow corner decides. Spares keep their flavour,
# since the B0 changes are timed with SLVT spares.
#
# With VT_RECOVER_RECHECK set, each cell's slack is read again after the
# swaps before it, and a swap that leaves less than half the margin is taken
# back. Swaps on one path add up, which a block with little setup slack
# cannot absorb.
set block [ord::get_db_block]
set db [ord::get_db]
set margin [expr {[info exists ::env(VT_RECOVER_MARGIN)] ? $::env(VT_RECOVER_MARGIN) : 40.0}]
set limit [expr {[info exists ::env(VT_RECOVER_LIMIT)] ? $::env(VT_RECOVER_LIMIT) : 0.27}]
set recheck [expr {[info exists ::env(VT_RECOVER_RECHECK)] && $::env(VT_RECOVER_RECHECK)}]

proc vt_worst_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne ""} {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack < $worst} {
                    set worst $slack
                }
            }
        }
    }
    return $worst
}

set cells 0
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    set name [$master getName]
    if {![string match *_SL $name] || [$inst isDoNotTouch]} {
        continue
    }
    # the clock tree keeps its SLVT buffers
    if {[string match clkbuf* [$inst getName]] || [lsearch -exact [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getSigType] : ""}}] CLOCK] >= 0} {
        continue
    }
    set twin [$db findMaster "[string range $name 0 end-2]L"]
    if {$twin eq "NULL"} {
        continue
    }
    set worst [vt_worst_slack $inst]
    if {$worst > $margin} {
        lappend candidates [list $worst $inst $twin $master]
    }
}

set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE" && [string match *_SL [$master getName]]} {
        incr slvt
    }
}
set excess [expr {$slvt - int($limit * $cells)}]
set swapped 0
set kept 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
    if {$swapped >= $excess} {
        break
    }
    lassign $entry slack inst twin master
    if {$recheck && [vt_worst_slack $inst] <= $margin} {
        continue
    }
    $inst swapMaster $twin
    if {$recheck && [vt_worst_slack $inst] < $margin / 2.0} {
        $inst swapMaster $master
        incr kept
        continue
    }
    incr swapped
}
utl::info FLW 904 "$swapped of $slvt SLVT cells back to LVT, $kept taken back, [expr {$slvt - $swapped}] of $cells cells left SLVT"
