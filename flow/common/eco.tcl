# EXTRACTED TIMING
# Each corner reads the SPEF on its own, and the SDC is read after it, as
# sign-off reads them: the port budgets' reference pin (at_mean_arrival) is
# picked from the arrivals of the wires then loaded. With the SDC read first,
# the top's run of eed8914 read +0.9 ps of hold where sign-off read
# -0.52 ps, from scan_in[1] to the head of a bank's chain.
proc read_extracted {spef {corners {slow fast}}} {
  global sdc_func
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_constraints $sdc_func 1
}

# Setup and hold worst slack in ps, slew and capacitance violations.
proc eco_misses {} {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
  return [list $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# FIXED FLAVOURS
# Registers, latches and clock gates by master, and every cell that drives
# a clock net as the SDC's clocks reach it. These keep their flavour: the
# hold chooser cannot slow a register down again once setup has sped it up,
# and a scan shift hop has about 14 ps of hold.
proc fixed_flavour_instances {} {
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  set fixed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
      dict set fixed [$inst getName] $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
        dict set fixed [$inst getName] $inst
      }
    }
  }
  return $fixed
}

# THRESHOLD SWAPS
# Makes the swaps of a list written by a chooser with the database's own
# master swap, which keeps every wire, and returns their count. Every line
# is checked before the first swap, so a refused list changes nothing.
proc apply_swap_list {swap_list} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set fixed [fixed_flavour_instances]
  set channel [open $swap_list]
  set lines [split [read $channel] "\n"]
  close $channel
  set swaps {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    # Split on white space, not as a Tcl list, which would drop the
    # escapes of a name such as plru_set\[0\]$_DFF_P_.
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line match name before after]} {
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
    if {[dict exists $fixed $name]} {
      error "$swap_list changes the flavour of $name, a register, latch, clock gate or clock tree cell: $before to $after"
    }
    lappend swaps [list $inst $master $name $after]
  }

  set unwired_before [llength [unwired_nets]]
  foreach swap $swaps {
    lassign $swap inst master name after
    if {![$inst swapMaster $master]} {
      error "the master of $name could not be swapped to $after"
    }
  }
  set unwired_after [llength [unwired_nets]]
  if {$unwired_after != $unwired_before} {
    error "threshold swaps left [expr {$unwired_after - $unwired_before}] more nets without wires"
  }
  return [llength $swaps]
}

# CHOOSERS
# The resizer chooses swaps inside a global-route session, which removes the
# wires of every net on a swapped cell (the six nets of three swapped
# buffers in the top's run of 13ea264, which extraction then read as nets
# of no length). So a chooser runs as a separate OpenROAD session on the
# stage's database, saves nothing and writes a list, which apply_swap_list
# makes here.
proc run_chooser {script swap_list stage margin} {
  global level level_dir project_root
  file delete $swap_list
  set ::env(WSF_ECO_LEVEL) $level
  set ::env(WSF_ECO_SWAPS) $swap_list
  set ::env(WSF_ECO_STAGE) $stage
  set ::env(WSF_ECO_MARGIN) $margin
  exec openroad -no_init -no_splash -exit [file join $project_root flow common $script] \
    > [file join $level_dir [file rootname $script].log] 2>@1
}

# Writes a chooser's list: instance, master before, master after.
proc write_swap_list {swap_list title swaps} {
  set channel [open $swap_list w]
  puts $channel "# instance, master before, master after: $title"
  foreach swap $swaps {
    puts $channel [join $swap " "]
  }
  close $channel
}

# SNAPSHOTS
# Footprint, location and orientation of every instance, and the terminals
# of every net, to find what a routed repair touched. The three threshold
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

# HELD NETS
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

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells the repair left alone are locked, so that legalisation moves only
# new and resized cells and the wires of the rest stay valid.
proc place_changed_cells {placement_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# Instances that are new, resized or moved since the snapshot.
proc changed_instances {placement_before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $placement_before $name] || [dict get $placement_before $name] ne [placement_state $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# TOUCHED NETS
# A net is routed again when it is new, when its terminals changed (buffer
# insertion and removal, pin swaps), or when one of its instances is new,
# resized or moved.
proc touched_nets {connections_before changed} {
  set touched [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne [net_terminals $net]} {
      dict set touched $name $net
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# DETAILED ROUTE OF THE TOUCHED NETS
# The clock nets carry the tree's non-default rule (double spacing). Their
# wires take the default spacing next to pins, which the router allows only
# while it routes them, so on a routed database it reports every clock pin
# again (208 markers in a quarter of the top's die) and spends most of its time
# on them. The rule is lifted from the nets that keep their wires and put
# back after routing; route_eco puts it back early on a net whose wires it
# removes. Returns the rounds and the router's markers.
proc route_touched_nets {touched drc_report} {
  global level lifted_rules
  if {[dict size $touched] == 0} {
    puts "$level eco: 0 router DRC markers after 0 routing rounds"
    return {0 0}
  }
  set block [ord::get_db_block]
  set lifted_rules [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      $net setNonDefaultRule NULL
      dict set lifted_rules [$net getName] $rule
    }
  }
  set rounds [route_eco $drc_report 3 3.0]
  set markers [router_markers $drc_report]
  dict for {name rule} $lifted_rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  puts "$level eco: $markers router DRC markers after $rounds routing rounds"
  return [list $rounds $markers]
}

# FILL
proc place_fill {} {
  set fillers {}
  foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  filler_placement $fillers
  check_placement -verbose
}
