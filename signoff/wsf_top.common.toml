# Shared by the sign-off configurations of both speed grades; each grade's configuration gives the modes.

[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis swaps in the scan flip-flops with their inputs tied, and the flow stitches them into chains after placement, so the chains exist only in the layout"

# REGISTER PORT
[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field is wider than 8 bits, so the register port takes only reg_wdata[7:0], as the interface states"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["request", "core_ack"]
reason = "two-flop synchronisers of the register handshake: the request toggle into core_clk and the acknowledge toggle into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_data", "request_write"]
reason = "the access fields are loaded into reg_clk flops on the edge that raises the request and held until its acknowledge, and core_clk takes them once, in the cycle in which the synchronised request rises, and keeps them until it falls"

[[crossing]]
scheme = "other"
from = ["core_rdata"]
to = ["reg_rdata"]
reason = "read data is held in core_clk flops from before the acknowledge toggles until the next request, and the register master samples reg_rdata only after reg_ack, which comes through the acknowledge synchroniser"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
[[timing.port]]
name = ["reg_rst_n", "scan_in[18]", "scan_out[18]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
