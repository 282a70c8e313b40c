# Wimborne-SF bank partition, 1,200 MHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                  # twice the planned 24,000 cells of one bank

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[limits]
ir_drop_pct = 1.0              # the bank's share of 3% per rail; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.4 # 4 mW at 1,100 MHz, scaled to 1,200 MHz

[[goal]]
figure = "die_area_um2"                # the 1,100 MHz grade's outline
max = 16345
