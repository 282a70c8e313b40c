include = "signoff/wsf_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/wsf_top/synth.v"
odb = "build/wsf_top/eco.odb"
gds = "build/wsf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wsf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wsf_top_shift.sdc"]

[[macro]]
name = "wsf_bank"
lef = "build/wsf_bank/views/wsf_bank.lef"
gds = "build/wsf_bank/final.gds"
lib = { slow = "build/wsf_bank/views/wsf_bank_slow.lib", typical = "build/wsf_bank/views/wsf_bank_typical.lib", fast = "build/wsf_bank/views/wsf_bank_fast.lib" }
report = "build/signoff/wsf_bank/report.json"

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
