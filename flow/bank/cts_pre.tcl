set ::bank_repair_args {}
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
  source $::env(LAYOUT_TOOL_SETTINGS)
}

set block [ord::get_db_block]

# clock gate size
# The wrapper's ICGx1 in RVT takes about 120 ps at SS to drive the tree below
# it, which the tree builder does not foresee, so gated registers came about
# 100 ps late. Each gate becomes the LVT x4 cell, which has the same pins.
set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $strong} {
    $inst swapMaster $strong
    incr swapped
  }
}
utl::info FLW 912 "Clock gates made ICGx4_ASAP7_75t_L: $swapped."
