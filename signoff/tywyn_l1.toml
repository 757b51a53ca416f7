include = "signoff/tywyn_l1.limits.toml"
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

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# clock spine ends in a BUFx8 at each clock port
[[timing.port]]
name = ["clk", "hclk"]
driver = "BUFx8_ASAP7_75t_L"

# the fabric reset is timed as an AHB-Lite input
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.0]

# scan ports in functional mode, 30% of the core period
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.255]
output_ns = [0.0, 0.255]

# in shift and capture the tester keeps the functional budgets, of which
# 380 ps is the least
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/tywyn_l1/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tywyn_l1/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tywyn_l1/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the port and enters a synchronizer at the clock entry"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave takes bursts as single transfers and needs no protection or lock attributes; NONSEQ and SEQ are told from IDLE and BUSY by htrans[1] alone"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
