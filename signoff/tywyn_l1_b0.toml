# B0 top: the routed A0 top with the refusal bit made of spare cells, around the B0 bank
include = "signoff/tywyn_l1.shared.toml"
name = "tywyn_l1_b0"
design = "build/eco/designs/tywyn_l1_b0.json"
patience = 4

[vars]
top = "build/b0/flow_top"
bank = "build/b0/flow_bank"
bank_signoff = "build/signoff/tywyn_bank_b0"

# synth is the patched RTL synthesized again, as the equivalence wants after a
# functional change
[files]
synth = "build/b0/synth/tywyn_l1/synth.v"
def = "$top/final/tywyn_l1.def"
gds = "$top/final/tywyn_l1.gds"

# The A0 layout that the ECO started from, as the B0 stage copied it. Only
# connections and the wires above the cells may change.
[frozen]
start = "$top/a0/tywyn_l1.def"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "outline"]
reason = "B0 is a metal-only respin: spare cells are reconnected, and no cell is added, moved or resized"

[[macro]]
name = "tywyn_bank"
lef = "$bank/views/tywyn_bank.lef"
gds = "$bank/final/tywyn_bank.gds"
lib = { slow = "$bank/views/tywyn_bank_slow.lib", typical = "$bank/views/tywyn_bank_typ.lib", fast = "$bank/views/tywyn_bank_fast.lib" }
report = "$bank_signoff/report.json"

# The refusal bit's write data stands in a spare hclk flop, which the ECO
# chooses among spare_ahb_*.
[[crossing]]
scheme = "qualified"
from = ["spare_ahb_*"]
reason = "bit 8 of the write data is loaded with the other write data before the request rises and held until its acknowledge returns, and the register file takes it only on the synchronized request"

# ERR bit 8 over AHB-Lite, from the ahb run: set after a full-lock-buffer
# refusal, and clear after a write of 1
[[goal]]
figure = "bench_min_refusal_bit_set"
min = 1

[[goal]]
figure = "bench_max_refusal_bit_cleared"
max = 0

# activity for power and IR drop: the workload run of the bench on the B0 RTL, whose runs all carry revision=1
[power]
workload = "test=workload,revision=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
