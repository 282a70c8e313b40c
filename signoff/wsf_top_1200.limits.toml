# Wimborne-SF top, 1,200 MHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                  # twice the planned 15,000 cells of the top alone

[timing]
max_delay_ns = 0.833           # crossings between reg_clk and core_clk: one core period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.port]]
name = "mesh_req_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "rcl_ack_*"
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = "snp_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "llc_rsp_*"
modes = ["func"]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail; each bank has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.2   # 2 mW at 1,100 MHz, scaled to 1,200 MHz

[[goal]]
figure = "bench_requests_per_kcycle"   # FIGURE requests_per_kcycle of the sustained workload
min = 998

[[goal]]
figure = "bench_lookup_latency_cycles" # FIGURE lookup_latency_cycles of the idle-block run
max = 12

[[goal]]
figure = "die_area_um2"                # the 1,100 MHz grade's outline
max = 86094
