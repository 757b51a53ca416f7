# The platform gives M8 and M9 no resistance, which stops the drop
# analysis of the final report, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Repairs leave the SLVT share near 30%. On the extracted wires the cells
# with the most slack go back to LVT until it is 27%, which needs no new
# routing because the flavours share their layout.
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::env(VT_RECOVER_MARGIN) 20
source [file join [file dirname [info script]] .. vt_recover.tcl]
