# B0 of the bank: the forwarding ECO on the routed A0 bank (make -f flow/eco.mk
# eco-rtl b0-bank-synth b0-bank)
include = "signoff/tywyn_bank.shared.toml"
name = "tywyn_bank_b0"
design = "build/eco/designs/tywyn_bank_b0.json"
patience = 3

# synth is the patched RTL synthesized again, as the equivalence wants after a
# functional change
[files]
synth = "build/b0/synth/tywyn_bank/synth.v"
def = "build/b0/flow_bank/final/tywyn_bank.def"
gds = "build/b0/flow_bank/final/tywyn_bank.gds"

[frozen]
start = "build/flow_bank/final/tywyn_bank.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "B0 is a metal-only respin of the routed A0 bank: spare gates are reconnected, and no cell is added, moved or resized"

# B0's own targets: the respin moves, adds, removes and resizes no cell, the
# acquire one cycle behind a release of its line takes 5 cycles, and the
# forward keeps the release bound of 6 cycles
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "bench_max_acquire_after_release_cycles"
max = 5

[[goal]]
figure = "bench_max_release_grant_cycles"
max = 6
