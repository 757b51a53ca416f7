if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
  source $::env(LAYOUT_TOOL_SETTINGS)
}

# SRAM clock pins leave the tree builder
# The builder would put the SRAMs on a tree of their own, clocked well before
# the flops, so their clock pins are cut here and hung on the register tree
# once it is built.
set block [ord::get_db_block]
set ::bank_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set iterm [$inst findITerm clk]
    lappend ::bank_sram_clocks [list $inst [$iterm getNet]]
    $iterm disconnect
  }
}
utl::info FLW 909 "Cut [llength $::bank_sram_clocks] SRAM clock pins for clock tree synthesis."
