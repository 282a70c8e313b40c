# usage: WSF_FLAT_CORNER=slow|fast sta -no_init -no_splash -exit scripts/flat_timing.tcl
#        WSF_FLAT_ESTIMATE_DB=DB WSF_FLAT_ESTIMATE_OUT=PREFIX openroad -no_init -no_splash -exit scripts/flat_timing.tcl
set project_root [file normalize [file join [file dirname [info script]] ..]]

# Exit 1 on negative slack or skew over the limit, 2 when an input is missing
# or the timer stops. A Tcl error alone would exit 1 in sta, so every step
# runs under catch.
proc fail {message status} {
  puts "FLAT TIMING FAIL: $message"
  exit $status
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty input $path" 2
  }
  return $path
}

# Loads of the net that a driver (a pin or a port, by the name that
# report_parasitic_annotation prints) drives: leaf input pins and output
# ports. -1 when the name is found as neither.
proc driver_load_count {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set net {}
  foreach pattern [list $name $escaped] {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 1} {
      set net [get_nets -quiet -of_objects $pins]
      if {$net eq ""} {
        return 0
      }
      break
    }
    if {[llength [get_ports -quiet $pattern]] == 1} {
      # A port's net carries the port's name in a netlist read from Verilog
      set net [get_nets -quiet $pattern]
      if {$net eq ""} {
        return 0
      }
      break
    }
  }
  if {$net eq ""} {
    return -1
  }
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] in {input inout}} {
      incr loads
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] in {output inout}} {
      incr loads
    }
  }
  return $loads
}

if {[catch {source [file join $project_root flow common library.tcl]} message]} {
  fail "cannot read the library settings: $message" 2
}
set bank_view_dir [file normalize [setting WSF_BANK_VIEWS [file join $build_root wsf_bank views]]]

# ESTIMATED PARASITICS
# Before routing there is no SPEF. This mode writes a level's netlist and
# its placement-based parasitics from a database, so that the flat run reads
# them like extracted ones.
set estimate_db [setting WSF_FLAT_ESTIMATE_DB ""]
if {$estimate_db ne ""} {
  if {[info commands ord::get_db_block] eq ""} {
    fail "the estimate mode needs openroad, not sta" 2
  }
  set prefix [setting WSF_FLAT_ESTIMATE_OUT ""]
  if {$prefix eq ""} {
    fail "WSF_FLAT_ESTIMATE_OUT is not set" 2
  }
  if {[catch {
    read_db [require_file $estimate_db]
    set extra_views {}
    if {[[ord::get_db_block] findInst u_bank0] ne "NULL"} {
      set extra_views [list wsf_bank [file join $bank_view_dir wsf_bank_CORNER.lib]]
    }
    read_timing_views {slow} $extra_views
    source [file join $project_root flow common parasitics.tcl]
    file mkdir [file dirname $prefix]
    estimate_parasitics -placement -spef_file $prefix.spef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $prefix.v
  } message]} {
    fail "no estimate from $estimate_db: $message" 2
  }
  puts "wrote $prefix.v and $prefix.spef with placement estimates from $estimate_db"
  exit 0
}

# INPUTS
set corner [setting WSF_FLAT_CORNER ""]
if {$corner ni {slow fast}} {
  fail "WSF_FLAT_CORNER must be slow or fast" 2
}
set top_netlist [require_file [setting WSF_FLAT_TOP_NETLIST [file join $build_root wsf_top eco.v]]]
set bank_netlist [require_file [setting WSF_FLAT_BANK_NETLIST [file join $build_root wsf_bank eco.v]]]
set top_spef [require_file [string map [list CORNER $corner] \
  [setting WSF_FLAT_TOP_SPEF [file join $build_root wsf_top eco.spef]]]]
set bank_spef [require_file [string map [list CORNER $corner] \
  [setting WSF_FLAT_BANK_SPEF [file join $build_root wsf_bank eco.spef]]]]
set sdc [require_file [setting WSF_FLAT_SDC [file join $project_root constraints wsf_top_func.sdc]]]
set skew_limit [setting WSF_FLAT_SKEW_LIMIT 100.0]
set parasitics [setting WSF_FLAT_PARASITICS extracted]
set clocks [setting WSF_FLAT_CLOCKS propagated]
if {$clocks ni {propagated ideal}} {
  fail "WSF_FLAT_CLOCKS must be propagated or ideal" 2
}
set report_dir [setting WSF_FLAT_REPORTS [file join $build_root own_checks flat_timing]]
file mkdir $report_dir
set report [file join $report_dir $corner.rpt]

puts "flat timing at the $corner corner"
puts "  top netlist   $top_netlist"
puts "  bank netlist  $bank_netlist"
puts "  top SPEF      $top_spef"
puts "  bank SPEF     $bank_spef"
puts "  constraints   $sdc"
if {$parasitics eq "estimated"} {
  puts "  parasitics    placement estimates, not extracted: every figure below is an estimate"
} elseif {$parasitics eq "mixed"} {
  puts "  parasitics    the bank's extracted, the top's placement estimates: every figure below is an estimate"
} else {
  puts "  parasitics    $parasitics"
}
puts "  clocks        $clocks"

if {[catch {
  # DESIGN
  read_timing_views [list $corner]
  read_verilog $bank_netlist
  read_verilog $top_netlist
  link_design wsf_top
  set banks {}
  foreach bank [get_cells -filter "ref_name == wsf_bank" *] {
    lappend banks [get_full_name $bank]
  }
  set banks [lsort $banks]
  if {[llength $banks] != 4} {
    fail "expected four wsf_bank instances in the top, found [llength $banks]" 2
  }
  # Fill and tap cells have no timing view and are left out of the count.
  set instances [llength [get_cells -hierarchical *]]
  foreach physical {FILLER* TAPCELL* DECAP*} {
    incr instances -[llength [get_cells -hierarchical -filter "ref_name =~ $physical" *]]
  }
  puts "  instances     $instances, banks $banks"

  # PARASITICS
  # The bank's SPEF is read once for each instance, under its path. A driver
  # whose net has no load (an unused port bit or macro output, a spare
  # gate's output) has no parasitics, and is counted apart. More than one
  # unannotated driver with a load in a hundred instances means a wrong
  # SPEF. A listed driver that cannot be found counts as one with a load.
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
  set annotation [file join $report_dir $corner.annotation.rpt]
  report_parasitic_annotation -report_unannotated > $annotation
  set stream [open $annotation]
  set text [read $stream]
  close $stream
  if {![regexp {Found (\d+) unannotated drivers} $text match unannotated]} {
    fail "no annotation summary in $annotation" 2
  }
  # A partly annotated driver counts as one with a load.
  if {![regexp {Found (\d+) partially unannotated drivers} $text match partial]} {
    fail "no partial annotation summary in $annotation" 2
  }
  set listed 0
  set unloaded 0
  set loaded {}
  set partly_annotated {}
  set section ""
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $name match partly]} {
      set section [expr {$partly eq "" ? "none" : "partial"}]
      continue
    }
    if {$name eq ""} {
      continue
    }
    if {$section eq ""} {
      fail "unread line in $annotation: $name" 2
    }
    if {$section eq "partial"} {
      # a driver, then its loads without parasitics, indented further
      if {![string match "  *" $line]} {
        lappend partly_annotated $name
      }
      continue
    }
    incr listed
    if {[driver_load_count $name] == 0} {
      incr unloaded
    } else {
      lappend loaded $name
    }
  }
  if {$listed != $unannotated} {
    fail "$annotation lists $listed drivers against its count of $unannotated" 2
  }
  if {[llength $partly_annotated] != $partial} {
    fail "$annotation lists [llength $partly_annotated] partly annotated drivers against its count of $partial" 2
  }
  puts "  unannotated   $unannotated drivers, listed in $annotation: [llength $loaded] with a load, $unloaded without; $partial partly annotated"
  foreach name [lrange $loaded 0 9] {
    puts "    with a load: $name"
  }
  set wrong [expr {[llength $loaded] + $partial}]
  if {$wrong * 100 > $instances} {
    fail "$wrong drivers with a load have no or partial parasitics: the SPEF does not match the netlist" 2
  }

  # CONSTRAINTS
  # The top's functional constraints, read as sign-off reads them: from the
  # project's root, after the parasitics and with ::clock_tree_built set, so
  # that the port budgets are taken against the propagated mean arrival.
  # With no database sta cannot tell macros from registers, so that mean
  # also takes in the banks' flip-flops and the arrays' clock pins.
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  set run_dir [pwd]
  cd $project_root
  sta::redirect_string_begin
  set sdc_failed [catch {source $sdc} sdc_error]
  set sdc_messages [sta::redirect_string_end]
  cd $run_dir
  puts -nonewline $sdc_messages
  if {$sdc_failed} {
    fail "cannot read $sdc: $sdc_error" 2
  }

  # A constraint that matches nothing is only a warning in the timer.
  if {[regexp -line {^Warning.* not found\.?$} $sdc_messages unmatched]} {
    fail "the constraints name an object that the netlist does not hold: $unmatched" 2
  }
  if {$clocks eq "propagated"} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts [format "  budgets       %s ports against %s, mean arrival %.1f ps" $clock $pin \
      [mean_clock_arrival $clock]]
  }

  # The bank's own constraints derate its arrays, which have a typical view
  # only, so the same derate is set here.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

  set stream [open $report w]
  puts $stream "flat timing at the $corner corner, parasitics $parasitics, clocks $clocks"
  close $stream

  # SLACK
  # Setup is judged at the slow corner and hold at the fast one.
  set status 0
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set check [expr {$corner eq "slow" ? "setup" : "hold"}]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "%s: worst slack %.1f ps, total negative slack %.1f ps" $check $worst $total]
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format end -digits 1
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
  if {$worst < 0} {
    puts "violation: negative $check slack"
    set status 1
  }

  # CORE_CLK SKEW
  # The arrival at each flip-flop is taken midway between its early and late
  # arrival, so that the derates do not count as skew. The arrays' clock pins
  # are left out, as they are no registers. With ideal clocks every arrival
  # is the same, so the skew is not measured and the run fails.
  if {$clocks eq "ideal"} {
    puts "core_clk skew: not measured, the clocks are ideal"
    set status [expr {max($status, 2)}]
  } else {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {![regexp {^(SDF|DFF)} $cell]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early eq "" || $late eq ""} {
        fail "no clock arrival at [get_full_name $pin]" 2
      }
      lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
    }
    if {[llength $arrivals] == 0} {
      fail "no core_clk flip-flop found" 2
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set in_banks 0
    foreach entry $arrivals {
      if {[regexp {^u_bank\d+/} [lindex $entry 1]]} {
        incr in_banks
      }
    }
    set skew [expr {$latest - $earliest}]
    puts [format "core_clk skew: %.1f ps over %d flip-flops (%d in the banks), limit %.1f ps" \
      $skew [llength $arrivals] $in_banks $skew_limit]
    puts [format "  earliest %.1f ps at %s" $earliest $earliest_pin]
    puts [format "  latest   %.1f ps at %s" $latest $latest_pin]
    set stream [open $report a]
    puts $stream [format "\ncore_clk skew %.1f ps: earliest %.1f ps at %s, latest %.1f ps at %s" \
      $skew $earliest $earliest_pin $latest $latest_pin]
    close $stream
    if {$skew > $skew_limit} {
      puts "violation: core_clk skew above the limit"
      set status 1
    }
  }
} message]} {
  fail "the timer stopped: $message" 2
}

# RESULT
if {$status} {
  puts "FLAT TIMING FAIL: $corner corner, see $report"
} else {
  puts "FLAT TIMING PASS: $corner corner"
}
exit $status
