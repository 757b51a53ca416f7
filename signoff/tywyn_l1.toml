include = "signoff/tywyn_l1.shared.toml"
design = "designs/tywyn_l1.json"
patience = 4

[files]
synth = "build/synth/tywyn_l1/synth.v"
def = "build/flow_top/final/tywyn_l1.def"
gds = "build/flow_top/final/tywyn_l1.gds"

[[macro]]
name = "tywyn_bank"
lef = "build/flow_bank/views/tywyn_bank.lef"
gds = "build/flow_bank/final/tywyn_bank.gds"
lib = { slow = "build/flow_bank/views/tywyn_bank_slow.lib", typical = "build/flow_bank/views/tywyn_bank_typ.lib", fast = "build/flow_bank/views/tywyn_bank_fast.lib" }
report = "build/signoff/tywyn_bank/report.json"

# bit 8 of the write data is read only in B0
[[allow]]
what = "unread_input"
names = ["ahb_hwdata[8]"]
reason = "A0 has no writable bit 8: its error register takes bits 7 to 0"

# activity for power and IR drop: the workload run of the bench
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
