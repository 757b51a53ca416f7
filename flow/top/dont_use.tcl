# The floorplan's own repair runs before the stock flow sets the bars.
set_dont_use $::env(DONT_USE_CELLS)
