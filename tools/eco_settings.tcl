# repair options of the layout tool for the timing ECO
# On a routed layout repair must move no cell and leave the clock tree as
# built, since only new and resized cells are placed and routed again.
set eco_repair_args {-skip_cell_moves}

# Hold repair pads only the endpoints under the margin. By default the tool
# also pads endpoints that meet it narrowly, against coupling that sign-off
# does not time, which took 328 buffers on a bank whose worst hold was +5.1 ps.
set eco_hold_args {-hold_missed_only}
