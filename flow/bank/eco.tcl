# BANK ECO STAGE
# Lifts the setup, slew and hold misses that the extracted wires still show
# on the routed, filled bank, by threshold swaps first, and writes the
# database, DEF, netlist and SPEF that sign-off, the views and the GDS read,
# whether or not a change was needed. The L, R and SL flavours of a cell
# share one layout, so a swap between them keeps every wire. Only a slew
# miss that the swaps leave is buffered and routed again. Separate OpenROAD
# runs (eco_setup_swaps.tcl, eco_swaps.tcl) choose the swaps and write
# lists, which this stage checks and applies with the database's own master
# swap.
source [file join [file dirname [info script]] setup.tcl]
source [file join $project_root flow common clock.tcl]
set stage_start [clock seconds]
open_stage $level final {slow fast}
set block [ord::get_db_block]
set db [ord::get_db]

# EXTRACTED TIMING
# Each corner reads the SPEF on its own, and the SDC is read after it, so
# that the port budgets' reference pin is picked from extracted arrivals.
proc read_extracted {spef} {
  global sdc_func
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_constraints $sdc_func 1
}

proc eco_misses {} {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
  return [list $setup $hold]
}

proc unwired_nets {} {
  set unwired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend unwired [$net getName]
    }
  }
  return $unwired
}

read_extracted [file join $level_dir route.spef]
lassign [eco_misses] setup_before hold_before
puts [format "%s eco: before the stage setup %.1f ps, hold %.1f ps" $level $setup_before $hold_before]

# THRESHOLD SWAPS
# Makes the swaps of a list written by a chooser, and returns their count.
proc apply_swap_list {swap_list} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set channel [open $swap_list]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set swapped 0
  foreach line $lines {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    # Split on white space, not as a Tcl list, which would drop the
    # escapes of a name such as plru_set\[0\]$_DFF_P_.
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} [string trim $line] match name before after]} {
      error "unreadable line in $swap_list: $line"
    }
    set inst [$block findInst $name]
    set master [$db findMaster $after]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "$swap_list names an unknown instance or master: $line"
    }
    if {[[$inst getMaster] getName] ne $before} {
      error "$name is [[$inst getMaster] getName], not $before as $swap_list says"
    }
    set footprint {_ASAP7_75t_(L|R|SL)$}
    if {[regsub $footprint $before {}] ne [regsub $footprint $after {}]} {
      error "$swap_list changes the footprint of $name: $before to $after"
    }
    if {![$inst swapMaster $master]} {
      error "the master of $name could not be swapped to $after"
    }
    incr swapped
  }
  return $swapped
}

proc run_chooser {script swap_list} {
  global level_dir
  file delete $swap_list
  set ::env(WSF_ECO_SWAPS) $swap_list
  exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] $script] \
    > [file join $level_dir [file rootname $script].log] 2>@1
}
set unwired_before [llength [unwired_nets]]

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
  set ::env(WSF_ECO_SETUP_MARGIN) $setup_aim
  run_chooser eco_setup_swaps.tcl [file join $level_dir reports eco_setup_swaps.txt]
  set setup_swap_count [apply_swap_list [file join $level_dir reports eco_setup_swaps.txt]]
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

set slew_swap_count 0
foreach inst [slew_drivers] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t)_(L|R)$} $master match footprint]} {
    set faster [$db findMaster ${footprint}_SL]
    if {$faster ne "NULL" && [$inst swapMaster $faster]} {
      puts "$level eco: slew swap [$inst getName] $master -> ${footprint}_SL"
      incr slew_swap_count
    }
  }
}
if {$slew_swap_count > 0} {
  lassign [eco_misses] setup_before_hold hold_before_hold
  puts [format "%s eco: %d slew threshold swaps, then setup %.1f ps, hold %.1f ps, %d slew violations" \
    $level $slew_swap_count $setup_before_hold $hold_before_hold [sta::max_slew_violation_count]]
}
if {$setup_swap_count > 0 || $slew_swap_count > 0} {
  write_db [stage_db $level eco_setup]
  set ::env(WSF_ECO_STAGE) eco_setup
}

# HOLD SWAPS
run_chooser eco_swaps.tcl [file join $level_dir reports eco_swaps.txt]
file delete [stage_db $level eco_setup]
set swapped [apply_swap_list [file join $level_dir reports eco_swaps.txt]]
set unwired_after [llength [unwired_nets]]
if {$unwired_after != $unwired_before} {
  error "threshold swaps left [expr {$unwired_after - $unwired_before}] more nets without wires"
}
lassign [eco_misses] setup_swapped hold_swapped
puts [format "%s eco: %d threshold swaps, then setup %.1f ps, hold %.1f ps (swapped cells on the route stage's SPEF)" \
  $level $swapped $setup_swapped $hold_swapped]

# ROUTED SLEW REPAIR
# A net still over its slew limit after the swaps is buffered on the
# extracted wires, with every other net held, as in the top's ECO stage, and
# only the nets that the repair touched are routed again. In the 1.2 working
# bank one select net of 93 loads read up to 322.8 ps at the fast corner
# after its driver's swap.
source [file join $project_root flow common reroute.tcl]

# SNAPSHOTS
# Footprint, location and orientation of every instance, and the terminals
# of every net, to find what the repair touched. The three threshold
# flavours of a cell share one layout, so a swap between them keeps its
# wires.
proc placement_state {inst} {
  set footprint [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
  return [list $footprint [$inst getLocation] [$inst getOrient]]
}

proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [placement_state $inst]
  }
  return $snapshot
}

proc net_terminals {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    lappend terminals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terminals [$bterm getName]
  }
  return [lsort $terminals]
}

proc connection_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set snapshot [$net getName] [net_terminals $net]
    }
  }
  return $snapshot
}


# Nets with a pin over its slew or capacitance limit.
proc violating_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line match name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} {
      error "no net found for the violating pin $name"
    }
    set net [sta::sta_to_db_net [$pin net]]
    dict set nets [$net getName] $net
  }
  return $nets
}

# Holds every net outside keep from repair, and returns the nets it held.
proc hold_nets {keep} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $keep [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release_nets {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}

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
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placement_before $name]
        && [dict get $placement_before $name] eq [placement_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne [net_terminals $net]} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placement_before $name] || [dict get $placement_before $name] ne [placement_state $inst]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  set released [release_wires [dict values $touched]]
  puts "$level eco: [dict size $touched] nets touched, $released wires removed"
  global_route -end_incremental
  set lifted_rules [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      $net setNonDefaultRule NULL
      dict set lifted_rules [$net getName] $rule
    }
  }
  set drc_report [file join $level_dir reports eco_drc.rpt]
  set rounds [route_eco $drc_report 3 3.0]
  set markers [router_markers $drc_report]
  dict for {name rule} $lifted_rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  puts "$level eco: $markers router DRC markers after $rounds routing rounds"
  set fillers {}
  foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  filler_placement $fillers
  check_placement -verbose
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
