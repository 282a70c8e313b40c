source [file join [file dirname [info script]] setup.tcl]
source [file join $project_root flow common clock.tcl]

# ONE THREAD UP TO DETAILED ROUTING
# With more threads the setup repair swaps masters in an order that varies
# from run to run, so the block's master records take other ids in route.odb
# although the netlist is the same. The router keeps every thread.
set route_threads [thread_count]
set_thread_count 1
open_stage $level clock {slow fast}
read_constraints $sdc_func 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file [file join $level_dir reports route_congestion.rpt] -verbose

# CLOCK BALANCE ON GLOBAL ROUTES
# Clock latencies from the global routes follow the extracted ones far more
# closely than the placement estimate does (on this bank a correlation of
# 0.89 over the 623 register groups, against 0.60), so the branches are
# balanced once more here. Each round routes the new delay buffers before it
# measures.
proc refresh_global_routes {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
balance_clock_tree core_clk BUFx2_ASAP7_75t_L 24 6 refresh_global_routes
detailed_placement
global_route -end_incremental

# SCAN ORDER ON GLOBAL ROUTES
# The balance delays whole subtrees, so the chains are stitched again in the
# tree's order with the arrivals of the global routes, before any scan input
# is repaired. The stitcher edits the database directly, and the estimate
# that followed it stopped with EST-0104 while the global routes were its
# source, so the placement estimate is taken up first and the block is
# routed globally again.
estimate_parasitics -global_routing
order_scan_chains_by_clock {0 1 2 3} [file join $level_dir synchronizers.txt] arrival
estimate_parasitics -placement
detailed_placement
global_route -congestion_report_file [file join $level_dir reports route_congestion.rpt]

# REPAIR ON GLOBAL ROUTES
# Wire parasitics from the global routes replace the placement estimate, and
# each repair is followed by an incremental route of the cells it moved. The
# margins cover the change from global routes to extracted wires. On the
# first routed run, which had none, two paths met timing at global route and
# missed by up to 38.7 ps after extraction, and ten pins that met the 320 ps
# slew limit reached 401 ps.
#
# The port budgets are timed from the clock pin nearest the registers' mean
# arrival (at_mean_arrival), picked when the SDC is read from the arrivals
# of the parasitics then loaded. The stage read it before any, on the clock
# stage's tree, which the balance above then changed. The SDC is read again
# here, on the global routes of the balanced tree, so that the ports' hold is
# repaired against the reference that the routed bank will have. In the run
# of 5a2b588, repaired on the old reference, sign-off read -0.74 ps from
# scan_in[2] to the head of chain 2.
estimate_parasitics -global_routing
read_constraints $sdc_func 1
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_hold_by_class $hold_margin $scan_hold_margin $scan_hop_levels 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing today.
# It stays so that a rule added to the LEF gets repaired.
repair_antennas -iterations 5
check_antennas

# DETAILED ROUTE
set_thread_count $route_threads
set drc_report [file join $level_dir reports route_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
save_stage $level route

# FILL
# Plain filler cells only, in each flavor, because a gap takes the implant
# of its neighbors. Decap cells placed after routing can break spacing to the
# wires. Taps stay where the floorplan put them.
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
global_connect
save_stage $level final
write_def [file join $level_dir final.def]
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}] [file join $level_dir final.v]

# ROUTER MARKERS
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $channel
}
puts "$level route: $markers router DRC markers"

# PARASITICS AND TIMING
# One set of extraction rules serves every corner. The SPEF is read for each
# corner on its own, or the fast corner keeps the slow one's wires.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $level_dir route.spef]
read_spef -corner slow [file join $level_dir route.spef]
read_spef -corner fast [file join $level_dir route.spef]
read_constraints $sdc_func 1
report_register_latency
report_stage_timing $level route
report_hold $level route
report_design_area

if {$markers > 0} {
  error "$markers router DRC markers remain in $drc_report"
}
