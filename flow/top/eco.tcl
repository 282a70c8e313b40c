source [file join [file dirname [info script]] setup.tcl]
source [file join $project_root flow common clock.tcl]
open_stage $level final {slow fast} $bank_views
read_constraints $sdc_func 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set block [ord::get_db_block]

# EXTRACTED TIMING
# The routing stage's SPEF, read once for each corner.
proc read_extracted {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
read_extracted [file join $level_dir route.spef]
report_stage_timing $level eco_before
report_hold $level eco_before

# The repair aims above zero because the router moves wires next to the
# patched nets as well, and on the bank's first routed pass the change from
# global routes to extracted wires reached 38.7 ps.
set setup_margin 10.0
set hold_margin 5.0
set setup_worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set hold_worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
set repair [expr {$setup_worst < 0.0 || $hold_worst < 0.0}]
puts [format "%s eco: setup %.1f ps, hold %.1f ps, repair %s" $level $setup_worst $hold_worst \
  [expr {$repair ? "needed" : "not needed"}]]

# ROUTER MARKERS
proc router_markers {report} {
  if {![file exists $report]} {
    error "router report $report is missing"
  }
  set channel [open $report]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $markers
}

# PLACEMENT SNAPSHOT
# Master and location of every instance, to find what the repair touched.
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

if {$repair} {
  remove_fillers
  global_route -start_incremental
  set before [placement_snapshot]

  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  detailed_placement

  # TOUCHED NETS
  # Every net on a new, resized or moved instance loses its wires and is
  # routed again. Supply and clock nets keep theirs.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  set rewired 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  puts "$level eco: [dict size $touched] nets touched, $rewired wires removed"

  global_route -end_incremental
  set drc_report [file join $level_dir reports eco_drc.rpt]
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
  check_placement -verbose
  set markers [router_markers $drc_report]
  puts "$level eco: $markers router DRC markers"
  if {$markers > 0} {
    error "$markers router DRC markers remain in $drc_report"
  }
}

# OUTPUTS
# The stage always writes its database, DEF, netlist and SPEF, so that the
# GDS and sign-off read one set of files whether or not a repair was needed.
save_stage $level eco
write_def [file join $level_dir eco.def]
write_verilog [file join $level_dir eco.v]
set spef [file join $level_dir eco.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_extracted $spef
report_stage_timing $level eco
report_hold $level eco
