# The stock floorplan step repairs timing before any step has barred the
# platform's and our own dont-use cells, so they are barred here first.
set_dont_use $::env(DONT_USE_CELLS)

# settings of the layout tool's own, if it has any
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
  source $::env(LAYOUT_TOOL_SETTINGS)
}
