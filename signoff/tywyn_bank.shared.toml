# the bank in both revisions: macros, port budgets, modes, scan, crossings and power
include = "signoff/tywyn_bank.limits.toml"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# port budgets of the bank, derived from the top's crossbars and link slices
[[timing.port]]
name = ["req_*", "rsp_ready", "gnt_ready"]
input_ns = [0.04, 0.62]

[[timing.port]]
name = ["link_out_ready"]
input_ns = [0.04, 0.55]

[[timing.port]]
name = ["*"]
input_ns = [0.04, 0.30]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/tywyn_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tywyn_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tywyn_bank/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank needs no test bypass: its clock gates take scan_en and its reset is already synchronized at the top"
