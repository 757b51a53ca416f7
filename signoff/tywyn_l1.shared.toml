# the top in both revisions: macros, port budgets, modes, scan, crossings and power
include = "signoff/tywyn_l1.limits.toml"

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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ahb_regs.u_pin_reset_sync.stage"]
modes = ["capture"]
reason = "in capture both clocks run from the tester without a common period, and rst_n, timed on clk, reaches the AHB-Lite side only through its hclk synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_regs.u_hresetn_sync.stage"]
reason = "the fabric reset resets the hclk flops directly and reaches the clk side of the register crossing only through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.west_rst_n"]
to = ["u_ahb_regs.u_core_reset_sync.stage"]
reason = "the core domain's reset reaches the AHB-Lite slave only through its hclk synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request", "u_ahb_regs.acknowledge"]
reason = "four-phase handshake of the register crossing, each direction through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.word", "u_ahb_regs.write", "u_ahb_regs.wdata"]
reason = "address, direction and write data are loaded before the request rises and held until its acknowledge returns, and the register file takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_reg_file.read_data"]
reason = "read data is loaded on the register file's access and held until the request falls, and the slave takes it only on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only the error register has writable bits (one a bank in bits 7 to 0, and in B0 the refusal bit 8); the other bits of every write are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave takes bursts as single transfers and needs no protection or lock attributes; NONSEQ and SEQ are told from IDLE and BUSY by htrans[1] alone"

