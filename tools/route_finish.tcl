# the layout tool's own pass over the markers that detailed routing left
set left [finish_route]
utl::info FLW 913 "Markers left after the finishing pass: $left."

# repair on extracted wires
# In the bank the extracted slack lay 250 ps from the global route's, on the
# wires into the SRAMs, so timing is repaired again on the routed wires. The
# tool routes and extracts each round itself, and a second finishing pass
# takes any markers that its routing left.
if {[info exists ::env(BANK_ROUTED_REPAIR_ROUNDS)] && $::env(BANK_ROUTED_REPAIR_ROUNDS) > 0} {
  set_dont_use $::env(DONT_USE_CELLS)
  repair_routed_timing -rounds $::env(BANK_ROUTED_REPAIR_ROUNDS) -more_rounds -all_gains -hold_margin 5 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
  set left [finish_route]
  utl::info FLW 916 "Markers left after the repair on extracted wires: $left."
}
