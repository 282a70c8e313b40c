# STAGE DATABASES
proc stage_db {level stage} {
  global build_root
  return [file join $build_root $level $stage.odb]
}

# Opens the previous stage's database with its timing views and RC settings.
proc open_stage {level stage corners {extra_views {}}} {
  global project_root
  set db [stage_db $level $stage]
  if {![file exists $db]} {
    error "stage database $db is missing"
  }
  read_db $db
  read_timing_views $corners $extra_views
  set_flow_dont_use
  uplevel #0 [list source [file join $project_root flow common parasitics.tcl]]
}

# Cells added by repair, the tree and fill join the supplies here, before
# every save.
proc save_stage {level stage} {
  global_connect
  write_db [stage_db $level $stage]
  puts "saved [stage_db $level $stage]"
}

# TIMING SUMMARY
# Writes the slow corner's figures and worst paths, and prints the summary.
proc report_stage_timing {level stage} {
  global build_root
  set report [file join $build_root $level reports $stage.timing.rpt]
  file mkdir [file dirname $report]
  set scene [sta::find_scene slow]
  set worst [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
  set summary [format "%s %s: slow corner WNS %.1f ps, TNS %.1f ps (worst slack %.1f ps)" \
    $level $stage [expr {min(0.0, $worst)}] $tns $worst]
  puts $summary
  set channel [open $report w]
  puts $channel $summary
  close $channel
  report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance input_pin fanout} -digits 1 >> $report
  report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators >> $report
}

# TIE CELLS
# One tie cell for each load, as the synthesized netlist shares one per
# constant.
proc repair_ties {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $name match kind]} {
      set cell [get_lib_cells */$name]
      set pin [expr {$kind eq "HI" ? "H" : "L"}]
      dict set pins "[get_name [get_property [lindex $cell 0] library]]/$name/$pin" 1
    }
  }
  foreach pin [dict keys $pins] {
    repair_tie_fanout -separation 2 $pin
  }
}

# CONSTRAINTS
# The test controls are left free in the flow, so that repair buffers their
# nets and hold repair sees the shift paths. Sign-off holds them by case
# analysis in each mode.
proc read_constraints {sdc clock_tree_built} {
  set ::clock_tree_built $clock_tree_built
  read_sdc $sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
}
