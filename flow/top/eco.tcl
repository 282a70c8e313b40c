source [file join [file dirname [info script]] setup.tcl]
source [file join $project_root flow common clock.tcl]
source [file join $project_root flow common reroute.tcl]
source [file join $project_root flow common eco.tcl]
set stage_start [clock seconds]
open_stage $level final {slow fast} $bank_views
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set block [ord::get_db_block]

# STEP TIMES
set step_start $stage_start
proc step_done {name} {
  global level step_start
  set now [clock seconds]
  puts [format "%s eco: %s took %.1f min" $level $name [expr {($now - $step_start) / 60.0}]]
  set step_start $now
}

read_extracted [file join $level_dir route.spef]
report_stage_timing $level eco_before
report_hold $level eco_before

lassign [eco_misses] setup_worst hold_worst slew_pins cap_pins
set repair [expr {$setup_worst < 0.0 || $hold_worst < 0.0 || $slew_pins > 0 || $cap_pins > 0}]
puts [format "%s eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations, repair %s" \
  $level $setup_worst $hold_worst $slew_pins $cap_pins [expr {$repair ? "needed" : "not needed"}]]
step_done "loading and timing"

# THRESHOLD SWAPS FIRST
# The L, R and SL flavours of a cell share one layout, so a swap between
# them needs no new wires. When setup misses and slew and capacitance are
# met, the stage tries swaps alone first, on the extracted wires, and routes
# nothing if they and the hold swaps below close every miss. The setup
# chooser takes the paths below a 5 ps margin.
set eco_setup_margin 5.0
if {$repair && $setup_worst < 0.0 && $slew_pins == 0 && $cap_pins == 0} {
  set setup_list [file join $level_dir reports eco_setup_swaps.txt]
  run_chooser eco_setup_swaps.tcl $setup_list final $eco_setup_margin
  set swapped [apply_swap_list $setup_list]
  lassign [eco_misses] setup_worst hold_worst slew_pins cap_pins
  set repair [expr {$setup_worst < 0.0 || $hold_worst < 0.0 || $slew_pins > 0 || $cap_pins > 0}]
  puts [format "%s eco: %d threshold swaps, then setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations, further repair %s" \
    $level $swapped $setup_worst $hold_worst $slew_pins $cap_pins [expr {$repair ? "needed" : "not needed"}]]
  step_done "threshold swaps"
}

# HOLD SWAPS
# With setup met and no slew or capacitance miss, a second chooser
# (eco_hold_swaps.tcl) reads the database as it stands with the fast corner
# alone, as sign-off does, and slows down by threshold swaps the paths below
# an 8 ps margin, where a cell on the path can be slowed. A path that has
# none, such as a scan input whose one buffer is already of the R flavour,
# is left to the routed repair below. Flat timing across the banks reads
# some of the top's input paths about 6 ps worse than the top does over the
# bank views, since the ports' reference register is then found among the
# banks' flip-flops too: at 1,200 MHz, rcl_ack_tag[2] read +4.3 ps alone and
# -1.3 ps flat with a margin of 3 ps.
set eco_hold_margin 8.0
if {$setup_worst >= 0.0 && $slew_pins == 0 && $cap_pins == 0} {
  set hold_list [file join $level_dir reports eco_hold_swaps.txt]
  write_db [stage_db $level eco_setup]
  run_chooser eco_hold_swaps.tcl $hold_list eco_setup $eco_hold_margin
  file delete [stage_db $level eco_setup]
  set swapped [apply_swap_list $hold_list]
  lassign [eco_misses] setup_worst hold_worst slew_pins cap_pins
  set repair [expr {$setup_worst < 0.0 || $hold_worst < 0.0 || $slew_pins > 0 || $cap_pins > 0}]
  puts [format "%s eco: %d hold threshold swaps, then setup %.1f ps, hold %.1f ps, further repair %s" \
    $level $swapped $setup_worst $hold_worst [expr {$repair ? "needed" : "not needed"}]]
  step_done "hold threshold swaps"
}

if {$repair} {
  remove_fillers
  global_route -start_incremental
  set placement_before [placement_snapshot]
  set connections_before [connection_snapshot]

  # SLEW AND CAPACITANCE
  # On the extracted wires only the nets with a pin over its limit are
  # repaired, to the bank's margins, and the others are held. Repair puts
  # one buffer at the driving end of a net that crosses a bank and leaves it
  # the whole crossing, and four crossings that read 224 to 328 ps read up to
  # 410 ps once routed again. For the same reason the HB delay cells and
  # every buffer below BUFx6f are barred (a BUFx2 there read 436 ps).
  set repaired_nets [violating_nets]
  set held_nets [hold_nets $repaired_nets]
  set barred [get_lib_cells {*/HB* */BUFx2_ASAP7* */BUFx3_ASAP7* */BUFx4_ASAP7* */BUFx4f_ASAP7* */BUFx5_ASAP7*}]
  set_dont_use $barred
  repair_design -slew_margin 30 -cap_margin 20
  set_flow_dont_use
  release_nets $held_nets
  puts "$level eco: slew and capacitance repair on [dict size $repaired_nets] nets"

  # SETUP AND HOLD
  # The repair aims above zero because the router moves wires next to the
  # patched nets as well, and on the bank's first routed pass the change from
  # global routes to extracted wires reached 38.7 ps.
  repair_timing -setup -setup_margin 10.0 -repair_tns 100
  repair_timing -hold -hold_margin 5.0 -max_buffer_percent 2

  # NEW NETS ON ESTIMATES
  # Repair judges the nets it makes without wire parasitics, so they get a
  # second pass on placement estimates, with every other net held.
  estimate_parasitics -placement
  set new_nets [dict create]
  foreach net [$block getNets] {
    if {![dict exists $connections_before [$net getName]]} {
      dict set new_nets [$net getName] $net
    }
  }
  set held_nets [hold_nets $new_nets]
  set_dont_use $barred
  repair_design -slew_margin 30 -cap_margin 20
  set_flow_dont_use
  release_nets $held_nets
  step_done "repair"

  place_changed_cells $placement_before
  set changed [changed_instances $placement_before]
  set touched [touched_nets $connections_before $changed]
  set released [release_wires [dict values $touched]]
  puts "$level eco: [llength $changed] instances changed, [dict size $touched] nets touched, $released wires removed"
  global_route -end_incremental
  step_done "placement and global route"

  set drc_report [file join $level_dir reports eco_drc.rpt]
  lassign [route_touched_nets $touched $drc_report] rounds markers
  step_done "detailed route"

  place_fill

  # SUPPLIES OF THE FIXED CLOCK CELLS
  # global_connect skips cells marked do-not-touch, as in the final stage.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
      }
    }
  }
  puts "$level eco: [llength $held] fixed clock cells connected, $open_supplies open supply pins"
  step_done "fill and supplies"
  if {$open_supplies > 0} {
    write_db [file join $level_dir eco_failed.odb]
    error "$open_supplies supply pins are open"
  }
  if {$markers > 0} {
    write_db [file join $level_dir eco_failed.odb]
    error "$markers router DRC markers remain in $drc_report"
  }
}

# OUTPUTS
# The stage always writes its database, DEF, netlist and SPEF, so that the
# GDS and sign-off read one set of files whether or not a repair was needed.
set unwired [unwired_nets]
if {[llength $unwired] > 0} {
  write_db [file join $level_dir eco_failed.odb]
  error "[llength $unwired] nets have no wires: [lrange $unwired 0 9]"
}
save_stage $level eco
write_def [file join $level_dir eco.def]
write_verilog [file join $level_dir eco.v]
set spef [file join $level_dir eco.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_extracted $spef
step_done "outputs and extraction"
report_stage_timing $level eco
report_hold $level eco
lassign [eco_misses] setup_worst hold_worst slew_pins cap_pins
puts [format "%s eco: after the stage setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $level $setup_worst $hold_worst $slew_pins $cap_pins]
puts [format "%s eco: stage took %.1f min" $level [expr {([clock seconds] - $stage_start) / 60.0}]]
