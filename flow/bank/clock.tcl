source [file join [file dirname [info script]] setup.tcl]
open_stage $level place {slow fast}
read_constraints $sdc_func 0
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
# LVT buffers, as the Vt plan gives clock cells. The arrays stay on the
# builder's macro tree, which clocks them a little before the flip-flops and
# so eases their 50 ps hold time. Hung on a register leaf instead, they
# missed hold by 190 ps.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
detailed_placement

# TIMING REPAIR
# Budgets at the ports count from the tree's latency, so the SDC is read
# again with propagated clocks before repair.
read_constraints $sdc_func 1
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose

save_stage $level clock
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency -clocks core_clk
report_stage_timing $level clock
