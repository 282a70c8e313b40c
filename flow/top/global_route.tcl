source [file join [file dirname [info script]] setup.tcl]
open_stage $level place {slow fast} $bank_views
read_constraints $sdc_func 0
set_routing_layers -signal $signal_layers -clock $clock_layers
# A quarter of each layer's tracks is held back from the global router, as
# in the bank. Without it the router filled the north channel's cells to
# their last track, and the detailed router of the first routed pass left
# 10,044 violations after its first iteration and was still at 3,369 after
# an hour. With it, global route of the same database has no overflow.
set_global_routing_layer_adjustment $signal_layers 0.25
set congestion_report [file join $level_dir reports global_route.congestion.rpt]

# REPAIR ON ROUTED WIRES
# Long nets of the top route partly on M2 and M3, whose resistance is above
# the placement estimate's, and the raw core_rst_n runs over 300 um to the
# port flip-flops. Both are repaired on the routed parasitics, and each
# repair is followed by an incremental route of the cells it moved.
proc repair_on_routes {} {
  estimate_parasitics -global_routing
  repair_design -slew_margin 30 -cap_margin 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -resistance_aware

  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -resistance_aware
}

# GLOBAL ROUTE
# Resistance-aware layer assignment puts the long nets between the banks and
# the centre column on the upper layers where the channels leave room.
global_route -congestion_report_file $congestion_report -allow_congestion -resistance_aware -verbose
estimate_parasitics -global_routing
report_stage_timing $level global_route_unrepaired
repair_on_routes

# FINAL ROUTE
# Routed again from scratch without allowing congestion, so that the stage
# stops on any overflow and its log has the router's own report. The long
# channel nets can land on other layers this time, so they are repaired
# once more.
global_route -congestion_report_file $congestion_report -resistance_aware -verbose
estimate_parasitics -global_routing
report_stage_timing $level global_route_rerouted
repair_on_routes
check_placement -verbose

save_stage $level global_route
estimate_parasitics -global_routing
report_stage_timing $level global_route
report_design_area
