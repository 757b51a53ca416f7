# The column blockages have served global placement. Taps stand under them,
# which the legalizer's check refuses, so they go before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# scan chains by location, then the spares
source $::env(BANK_FLOW)/scan_stitch.tcl
source $::env(BANK_FLOW)/spares.tcl
