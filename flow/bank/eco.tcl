source [file join [file dirname [info script]] setup.tcl]
source [file join $project_root flow common clock.tcl]
source [file join $project_root flow common reroute.tcl]
source [file join $project_root flow common eco.tcl]
set stage_start [clock seconds]
open_stage $level final {slow fast}
set block [ord::get_db_block]
set db [ord::get_db]

read_extracted [file join $level_dir route.spef]
lassign [eco_misses] setup_before hold_before
puts [format "%s eco: before the stage setup %.1f ps, hold %.1f ps" $level $setup_before $hold_before]

# SETUP SWAPS
# A setup miss on the extracted wires is taken first, by faster flavours on
# its paths. The hold chooser then reads the swapped database. On the 1.2
# working bank, where the leaves split at an array clocked the check
# registers earlier, setup read -6.8 ps after routing. The swaps aim above
# zero, at a number of the speed grade: +40 ps at 1,100 MHz, since release
# 1.1 signed off the bank at +41.2 ps and the release aims at no more than
# 5 ps below that. The chooser takes the paths below the aim with the same
# margin.
set setup_aim [wsf_grade eco_setup_aim_ps]
set setup_swap_count 0
if {$setup_before < $setup_aim} {
  set setup_list [file join $level_dir reports eco_setup_swaps.txt]
  run_chooser eco_setup_swaps.tcl $setup_list final $setup_aim
  set setup_swap_count [apply_swap_list $setup_list]
  lassign [eco_misses] setup_before_hold hold_before_hold
  puts [format "%s eco: %d setup threshold swaps, then setup %.1f ps, hold %.1f ps" \
    $level $setup_swap_count $setup_before_hold $hold_before_hold]
}

# SLEW SWAPS
# A net over its slew limit on the extracted wires gets the SL flavour of its
# driver, which drives harder in the same layout. In the 1.2 working bank a
# pseudo-LRU select's buffer, loaded with 93 pins, read 325 ps at the fast
# corner against the 320 ps limit.
proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line match name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} {
      error "no net found for the violating pin $name"
    }
    set net [sta::sta_to_db_net [$pin net]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  return [dict values $drivers]
}

# A register or clock cell keeps its flavour, as in the choosers, and its
# net is left to the routed repair below. These swaps go through no list,
# so the check for nets left without wires is made here.
set fixed [fixed_flavour_instances]
set unwired_before [llength [unwired_nets]]
set slew_swap_count 0
foreach inst [slew_drivers] {
  set master [[$inst getMaster] getName]
  if {[dict exists $fixed [$inst getName]]} {
    puts "$level eco: no slew swap on [$inst getName] ($master), whose flavour is fixed"
    continue
  }
  if {[regexp {^(.*_ASAP7_75t)_(L|R)$} $master match footprint]} {
    set faster [$db findMaster ${footprint}_SL]
    if {$faster ne "NULL" && [$inst swapMaster $faster]} {
      puts "$level eco: slew swap [$inst getName] $master -> ${footprint}_SL"
      incr slew_swap_count
    }
  }
}
set unwired_after [llength [unwired_nets]]
if {$unwired_after != $unwired_before} {
  error "slew swaps left [expr {$unwired_after - $unwired_before}] more nets without wires"
}
if {$slew_swap_count > 0} {
  lassign [eco_misses] setup_before_hold hold_before_hold
  puts [format "%s eco: %d slew threshold swaps, then setup %.1f ps, hold %.1f ps, %d slew violations" \
    $level $slew_swap_count $setup_before_hold $hold_before_hold [sta::max_slew_violation_count]]
}
set hold_stage final
if {$setup_swap_count > 0 || $slew_swap_count > 0} {
  write_db [stage_db $level eco_setup]
  set hold_stage eco_setup
}

# HOLD SWAPS
set hold_list [file join $level_dir reports eco_hold_swaps.txt]
run_chooser eco_hold_swaps.tcl $hold_list $hold_stage $eco_hold_margin
file delete [stage_db $level eco_setup]
set swapped [apply_swap_list $hold_list]
lassign [eco_misses] setup_swapped hold_swapped
puts [format "%s eco: %d threshold swaps, then setup %.1f ps, hold %.1f ps (swapped cells on the route stage's SPEF)" \
  $level $swapped $setup_swapped $hold_swapped]

# ROUTED SLEW REPAIR
# A net still over its slew limit after the swaps is buffered on the
# extracted wires, with every other net held, as in the top's ECO stage, and
# only the nets that the repair touched are routed again. In the 1.2 working
# bank one select net of 93 loads read up to 322.8 ps at the fast corner
# after its driver's swap.
set slew_pins [sta::max_slew_violation_count]
if {$slew_pins > 0} {
  remove_fillers
  global_route -start_incremental
  set placement_before [placement_snapshot]
  set connections_before [connection_snapshot]
  set repaired_nets [violating_nets]
  set held_nets [hold_nets $repaired_nets]
  repair_design -slew_margin 30 -cap_margin 20
  release_nets $held_nets
  puts "$level eco: slew repair on [dict size $repaired_nets] nets"
  place_changed_cells $placement_before
  set touched [touched_nets $connections_before [changed_instances $placement_before]]
  set released [release_wires [dict values $touched]]
  puts "$level eco: [dict size $touched] nets touched, $released wires removed"
  global_route -end_incremental
  set drc_report [file join $level_dir reports eco_drc.rpt]
  lassign [route_touched_nets $touched $drc_report] rounds markers
  place_fill
  if {$markers > 0} {
    error "$markers router DRC markers remain in $drc_report"
  }
}

# OUTPUTS
save_stage $level eco
write_def [file join $level_dir eco.def]
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}] [file join $level_dir eco.v]
set spef [file join $level_dir eco.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_extracted $spef
report_stage_timing $level eco
report_hold $level eco
lassign [eco_misses] setup_after hold_after
puts [format "%s eco: after the stage setup %.1f ps, hold %.1f ps" $level $setup_after $hold_after]
puts [format "%s eco: stage took %.1f min" $level [expr {([clock seconds] - $stage_start) / 60.0}]]
if {$setup_after < 0.0 && $setup_after < $setup_before} {
  error [format "the swaps moved setup from %.1f to %.1f ps" $setup_before $setup_after]
}
