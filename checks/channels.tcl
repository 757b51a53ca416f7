source [file join [file dirname [info script]] layout.tcl]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    lappend cells $inst
  }
}
if {[llength $macros] < 2} {
  puts "FAIL $::env(CHECK_NAME): [llength $macros] macros, so no channel to measure"
  exit 1
}

# gaps between facing macros with no third macro in between
set channels {}
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} {
      continue
    }
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set left [expr {max([$box_a xMin], [$box_b xMin])}]
    set right [expr {min([$box_a xMax], [$box_b xMax])}]
    set bottom [expr {max([$box_a yMin], [$box_b yMin])}]
    set top [expr {min([$box_a yMax], [$box_b yMax])}]
    if {$top > $bottom && $right < $left} {
      set region [list $right $bottom $left $top]
      set across x
    } elseif {$right > $left && $top < $bottom} {
      set region [list $left $top $right $bottom]
      set across y
    } else {
      continue
    }
    lassign $region x1 y1 x2 y2
    set blocked 0
    foreach other $macros {
      set box [$other getBBox]
      if {$other ne $a && $other ne $b && [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend channels [list [$a getName] [$b getName] $region 0 $across]
    }
  }
}

# a channel that any logic cell reaches into is not plain
foreach inst $cells {
  set box [$inst getBBox]
  set index 0
  foreach channel $channels {
    lassign [lindex $channel 2] x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lset channels $index 3 [expr {[lindex $channel 3] + 1}]
    }
    incr index
  }
}

set limit $::env(CHANNEL_LIMIT_UM)
set widest 0.0
set plain 0
set over 0
foreach channel $channels {
  lassign $channel name_a name_b region count across
  lassign $region x1 y1 x2 y2
  if {$across eq "x"} {
    set width [expr {($x2 - $x1) / $micron}]
    set length [expr {($y2 - $y1) / $micron}]
  } else {
    set width [expr {($y2 - $y1) / $micron}]
    set length [expr {($x2 - $x1) / $micron}]
  }
  set kind [expr {$count ? "$count cells" : "plain"}]
  puts [format "channel %s | %s: %.3f um wide, %.1f um long, %s" $name_a $name_b $width $length $kind]
  if {$count == 0} {
    incr plain
    set widest [expr {max($widest, $width)}]
    if {$width > $limit} {
      incr over
    }
  }
}

set text [format "%s: %d channels between macros, %d plain, widest plain %.3f um, limit %s um" \
  $::env(CHECK_NAME) [llength $channels] $plain $widest $limit]
if {$over == 0} {
  puts "PASS $text"
} else {
  puts "FAIL $text, $over over the limit"
}
