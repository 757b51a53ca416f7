namespace eval clock_trunk {
  variable block [ord::get_db_block]
  variable clock_name clk
  variable step $::env(TOP_TRUNK_STEP)
  variable trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
  variable trim_master [[ord::get_db] findMaster $::env(TOP_TRUNK_TRIM_BUFFER)]
  variable count 0
  variable buffers {}

  proc to_um {value} {
    ord::dbu_to_microns $value
  }

  proc center {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [to_um $x] [to_um $y]
  }

  proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }

  proc arrival {inst pin} {
    get_property [get_pins [$inst getName]/$pin] arrival_max_rise
  }

  # a buffer at a point, driving a new net
  proc buffer {master x y input} {
    variable block
    variable count
    variable buffers
    incr count
    set inst [odb::dbInst_create $block $master clock_trunk_buffer_$count]
    $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
      [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block clock_trunk_net_$count]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend buffers $inst
    return $net
  }

  # wire from one point to another, x first, with repeaters at equal steps
  # between them, up to the net that arrives
  proc wire {net x1 y1 x2 y2} {
    variable step
    variable trunk_master
    set dx [expr {abs($x2 - $x1)}]
    set length [expr {$dx + abs($y2 - $y1)}]
    set steps [expr {max(1, int(ceil($length / $step)))}]
    for {set index 1} {$index < $steps} {incr index} {
      set along [expr {$length * $index / $steps}]
      if {$along <= $dx} {
        set x [expr {$x1 + ($x2 > $x1 ? $along : -$along)}]
        set y $y1
      } else {
        set x $x2
        set y [expr {$y1 + ($y2 > $y1 ? 1 : -1) * ($along - $dx)}]
      }
      set net [buffer $trunk_master $x $y $net]
    }
    return $net
  }

  # H-tree: at each node one buffer for each half of the columns it serves,
  # the next node at the middle of that half, and the last wire up to the
  # taps between the two bank pins of a column
  proc branch {net x columns} {
    variable trunk_master
    variable trunk_y
    variable channel_y
    set half [expr {[llength $columns] / 2}]
    set taps {}
    foreach part [list [lrange $columns 0 $half-1] [lrange $columns $half end]] {
      set driver [buffer $trunk_master $x $trunk_y $net]
      set child_x [expr {([lindex $part 0] + [lindex $part end]) / 2}]
      if {[llength $part] == 1} {
        lappend taps [lindex $part 0] [wire $driver $x $trunk_y $child_x $channel_y]
      } else {
        lappend taps {*}[branch [wire $driver $x $trunk_y $child_x $trunk_y] $child_x $part]
      }
    }
    return $taps
  }

  # leaf root at the middle of its sinks
  proc leaves {input sinks} {
    variable trunk_master
    set points [lmap iterm $sinks {center $iterm}]
    set x [mean [lmap point $points {lindex $point 0}]]
    set y [mean [lmap point $points {lindex $point 1}]]
    set net [buffer $trunk_master $x $y $input]
    foreach iterm $sinks {
      $iterm connect $net
    }
    return $net
  }

  # nets behind the clock gates on a net
  proc behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getInst] isBlock]} continue
      foreach output [[$iterm getInst] getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL"} continue
        foreach load [$next getITerms] {
          if {[[$load getMTerm] getSigType] eq "CLOCK"} {
            lappend found [$next getName] {*}[behind $next]
            break
          }
        }
      }
    }
    return $found
  }

  # registers below a net, through the tree's buffers and the clock gates
  proc registers {net gated} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      set next [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      if {$next ne "NULL" && ([[$iterm getMTerm] getSigType] ne "CLOCK" || [$next getName] in $gated)} {
        lappend found {*}[registers $next $gated]
      } else {
        lappend found $inst
      }
    }
    return $found
  }

  # clock tree path tables of a block's clock pin in its slow timing view
  proc view_tables {cell pin} {
    set corner [string toupper [lindex $::env(CORNERS) 0]]
    foreach file $::env(${corner}_LIB_FILES) {
      if {[file extension $file] eq ".gz"} continue
      set channel [open $file]
      set text [read $channel]
      close $channel
      if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text found]} continue
      regexp -indices -start [lindex $found 0] "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text found
      set tables {}
      foreach kind {min max} {
        set at [string first "${kind}_clock_tree_path" $text [lindex $found 0]]
        regexp -start $at {cell_rise\s*\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]*)"} $text -> template values
        regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*index_1\\s*\\(\\s*\"(\[^\"\]*)\"" $text -> index
        lappend tables [split $index ,] [split $values ,]
      }
      return $tables
    }
    error "no timing view of $cell in $::env(${corner}_LIB_FILES)"
  }

  # a block's own latency, midway between its earliest and latest sinks
  proc view_latency {tables slew} {
    set times {}
    foreach {index values} $tables {
      set last [expr {[llength $index] - 2}]
      for {set point 0} {$point < $last && $slew > [lindex $index $point+1]} {incr point} {}
      lassign [lrange $index $point $point+1] x0 x1
      lassign [lrange $values $point $point+1] y0 y1
      lappend times [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    mean $times
  }

  # clock port, bank clock pins and the other sinks
  set source [lindex [get_property [get_clocks $clock_name] sources] 0]
  set port [$block findBTerm [get_full_name $source]]
  set clock_net [$port getNet]
  set box [[lindex [$port getBPins] 0] getBBox]
  set port_x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set bank_pins {}
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      lappend bank_pins $iterm
    } else {
      lappend sinks $iterm
    }
  }

  # bank columns, the channel between the rows and the west column
  set columns {}
  set pin_ys {}
  set west_edge 1e9
  foreach iterm $bank_pins {
    lassign [center $iterm] x y
    dict lappend columns [format %.3f $x] $iterm
    lappend pin_ys $y
    set west_edge [expr {min($west_edge, [to_um [[[$iterm getInst] getBBox] xMin]])}]
    $iterm disconnect
  }
  set column_x [lsort -real [dict keys $columns]]
  set south [tcl::mathfunc::min {*}$pin_ys]
  variable channel_y [expr {($south + [tcl::mathfunc::max {*}$pin_ys]) / 2}]

  # The trunk runs along the channel an eighth of its height north of its
  # south edge, beside the port registers of the south cores. In the middle
  # of the channel the arbiters' loops fill M6, and global routing took the
  # trunk down to M2 and M4 there.
  variable trunk_y [expr {$south + ($channel_y - $south) / 4}]

  # each sink to the west column, or to its bank column and the half of
  # the channel it stands in
  set groups {}
  foreach iterm $sinks {
    lassign [center $iterm] x y
    set group west
    if {$x >= $west_edge} {
      set nearest [lindex $column_x 0]
      foreach column $column_x {
        if {abs($column - $x) < abs($nearest - $x)} {
          set nearest $column
        }
      }
      set group [list $nearest [expr {$y > $channel_y ? "north" : "south"}]]
    }
    dict lappend groups $group $iterm
    $iterm disconnect
  }

  # from the port along the die edge, up the middle of the west column and
  # along the channel to the middle of the columns
  set rise_x [expr {([to_um [[$block getCoreArea] xMin]] + $west_edge) / 2}]
  set root_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2}]
  set first_x [expr {$port_x + 2.0}]
  set net [buffer $trunk_master $first_x $port_y $clock_net]
  set net [wire $net $first_x $port_y $rise_x $trunk_y]
  set net [wire [buffer $trunk_master $rise_x $trunk_y $net] $rise_x $trunk_y $root_x $trunk_y]

  # taps: one for each row, driving its bank pin and the root of the
  # leaves in its half of the channel
  set leaf_nets {}
  foreach {column arriving} [branch $net $root_x $column_x] {
    foreach iterm [dict get $columns $column] {
      set side [expr {[lindex [center $iterm] 1] > $channel_y ? "north" : "south"}]
      set tap [buffer $trunk_master $column $channel_y $arriving]
      $iterm connect $tap
      if {[dict exists $groups [list $column $side]]} {
        lappend leaf_nets [leaves $tap [dict get $groups [list $column $side]]]
      }
    }
    if {$column == [lindex $column_x 0]} {
      set west_feed $arriving
    }
  }

  # The west column's leaves branch off beside the westmost tap, so that
  # its port registers see the same trunk as those in the channel.
  if {[dict exists $groups west]} {
    set west [buffer $trunk_master [lindex $column_x 0] $channel_y $west_feed]
    foreach iterm [dict get $groups west] {
      $iterm connect $west
    }
    lappend leaf_nets $west
  }

  # trunk wires double wide and spaced
  create_ndr -name clock_trunk -width *2 -spacing *2
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    if {$net ni $leaf_nets} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
  detailed_placement
  utl::info FLW 941 [format "Clock trunk of %d buffers to %d bank columns, along y = %.2f um." \
    [llength $buffers] [llength $column_x] $trunk_y]

  # nets behind the clock gates, of this clock and of the others
  set gated {}
  foreach net $leaf_nets {
    lappend gated {*}[behind $net]
  }
  set others {}
  foreach clock [all_clocks] {
    if {[get_name $clock] eq $clock_name} continue
    foreach other [get_property $clock sources] {
      set net [[$block findBTerm [get_full_name $other]] getNet]
      lappend others [$net getName]
      lappend gated {*}[behind $net]
    }
  }

  # The tree builder balances a clock gate against free registers only
  # where the tree behind the gate stands already, so those trees are
  # built first.
  if {[llength $gated]} {
    set arguments $::env(CTS_ARGS)
    lappend arguments -clk_nets $gated
    clock_tree_synthesis {*}$arguments
  }

  # Trees from separate roots are not balanced against each other, so
  # buffers ahead of the early roots bring their registers to the latest.
  # The leaves are built here and not again in the clock tree step, because
  # a second build of the same nets moved their latencies by up to 50 ps.
  set leaf_names [lmap net $leaf_nets {$net getName}]
  set arguments $::env(CTS_ARGS)
  lappend arguments -clk_nets $leaf_names
  clock_tree_synthesis {*}$arguments

  # Latencies are read without derates, as the flat checks read them. The
  # clock tree step reads the constraints again after the tree.
  unset_timing_derate
  estimate_parasitics -placement
  set latencies {}
  foreach net $leaf_nets {
    set root [[$net getFirstOutput] getInst]
    set times [lmap register [registers $net $gated] {arrival $register CLK}]
    dict set latencies $root [mean $times]
  }
  set tables [view_tables [[[[lindex $bank_pins 0] getInst] getMaster] getName] [[[lindex $bank_pins 0] getMTerm] getName]]
  set bank_time [mean [lmap iterm $bank_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    expr {[get_property $pin arrival_max_rise] + [view_latency $tables [get_property $pin slew_max_rise]]}
  }]]
  set latest [tcl::mathfunc::max $bank_time {*}[dict values $latencies]]
  utl::info FLW 942 [format "Banks' registers at %.1f ps on average, the latest leaves at %.1f ps." \
    $bank_time [tcl::mathfunc::max {*}[dict values $latencies]]]
  dict for {root time} $latencies {
    set goal [expr {[arrival $root A] + $latest - $time}]
    set added 0
    while {[arrival $root A] < $goal} {
      set before [arrival $root A]
      set input [[$root findITerm A] getNet]
      lassign [center [$root findITerm A]] x y
      [$root findITerm A] disconnect
      set net [buffer $trim_master $x $y $input]
      [$root findITerm A] connect $net
      estimate_parasitics -placement
      # keep a buffer only where it comes nearer the goal
      if {[arrival $root A] - $goal > $goal - $before} {
        set trim [lindex $buffers end]
        set buffers [lrange $buffers 0 end-1]
        [$root findITerm A] disconnect
        odb::dbInst_destroy $trim
        odb::dbNet_destroy $net
        [$root findITerm A] connect $input
        estimate_parasitics -placement
        break
      }
      incr added
    }
    utl::info FLW 943 [format "Leaves of %s: mean arrival %.1f ps, %d buffers for %.1f ps." \
      [$root getName] $time $added [expr {$latest - $time}]]
  }
  detailed_placement

  # the trunk stays as built
  foreach inst $buffers {
    set_dont_touch [get_cells [$inst getName]]
    set net [[$inst findITerm Y] getNet]
    if {$net ni $leaf_nets} {
      set_dont_touch [get_nets [$net getName]]
    }
  }

  variable nets $others
}
