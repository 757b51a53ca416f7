# pins on the channel edge, in a fixed order by interface
# West of the clock pin stand the fill data, the test and reset inputs and the
# requests; east of it the responses, grants, events and evictions. Each half
# spreads its pins evenly over M5 tracks.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set left [expr {[$core xMin] / $micron + 1.0}]
set right [expr {[$core xMax] / $micron - 1.0}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]

# M5 tracks start at 0.012 um with a pitch of 0.048 um
proc on_track {x} {
  expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}
}

proc pins_of {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name]} {
        lappend found $name
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# place_pin centres a pin's shape on its location, so each stands half its
# length above the edge to stay inside the die
proc spread {names from to} {
  set count [llength $names]
  set step [expr {($to - $from) / max(1, $count)}]
  set index 0
  foreach name $names {
    set x [on_track [expr {$from + ($index + 0.5) * $step}]]
    place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192}
    incr index
  }
}

set west [pins_of $block {link_in_valid link_in_ready link_in_buf link_in_last link_in_data* rst_n scan_en test_mode
  scan_in?0? scan_out?0? req_valid req_ready req_release_ready req_core* req_op* req_tag* req_line* req_word* req_be* req_wdata*}]
set east [pins_of $block {rsp_valid rsp_ready rsp_core* rsp_kind* rsp_tag* rsp_rdata* gnt_valid gnt_ready gnt_core*
  gnt_tag* scan_in?1? scan_out?1? event_pulse* status* link_out_valid link_out_ready link_out_cmd link_out_buf
  link_out_last link_out_line* link_out_data*}]

place_pin -pin_name clk -layer M5 -location [list [on_track $middle] 0.096] -pin_size {0.024 0.192}
spread $west $left [expr {$middle - 0.5}]
spread $east [expr {$middle + 0.5}] $right

set placed [expr {[llength $west] + [llength $east] + 1}]
set signals [llength [pins_of $block *]]
if {$placed != $signals} {
  utl::error FLW 911 "Placed $placed of $signals signal pins; the pin groups miss some ports."
}
