# clock pin at the middle of the channel edge
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.192}
