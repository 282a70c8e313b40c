set level wsf_top
source [file join [file dirname [info script]] .. common library.tcl]
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
set level_dir [file join $build_root $level]
file mkdir [file join $level_dir reports]

set netlist [file join $level_dir synth.v]
set sdc_func [file join $project_root constraints wsf_top_func.sdc]
set bank_lef [file join $build_root wsf_bank views wsf_bank.lef]
set bank_views [list wsf_bank [file join $build_root wsf_bank views wsf_bank_CORNER.lib]]

set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# FLOORPLAN
set strip_aspect 5.0               ;# die width over die height
set core_margin 1.08
set north_channel 12.0             ;# above the banks, for the outer banks' buses and the clock spine
set bank_channel 10.0              ;# plain channels between bank0 and bank1, bank2 and bank3
set west_region 14.0               ;# register block, reg_clk logic and clock entry
set macro_halo_x 1.08
set macro_halo_y 1.08
set recall_queue_lift 6.0          ;# room under the recall-queue macros for the response path

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# PLACEMENT
set place_density 0.60

# BANKS
# The four bank instances, west to east, found by master name.
proc bank_instances {} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "wsf_bank"} {
      lappend banks [list [$inst getName] $inst]
    }
  }
  if {[llength $banks] != 4} {
    error "expected four wsf_bank instances, found [llength $banks]"
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $banks] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# PINS
# Mesh ports on the north edge and the LLC response on the south edge, both
# over the centre column between bank1 and bank2. The register port,
# clocks, resets and test are on the west edge.
proc constrain_top_pins {} {
  set banks [bank_instances]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centre_west [expr {double([[[lindex $banks 1] getBBox] xMax]) / $dbu}]
  set centre_east [expr {double([[[lindex $banks 2] getBBox] xMin]) / $dbu}]

  set north {}
  set south {}
  set west {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "core_clk"} {
      continue
    } elseif {[regexp {^(mesh_req_|snp_|rcl_ack_)} $name]} {
      lappend north $name
    } elseif {[regexp {^llc_rsp_} $name]} {
      lappend south $name
    } else {
      lappend west $name
    }
  }
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $centre_west $centre_east] -pin_names $north
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $centre_west $centre_east] -pin_names $south
  set_io_pin_constraint -region left:* -pin_names $west

  # The clock enters level with the north channel, where its spine runs.
  set bank_top [expr {double([[[lindex $banks 0] getBBox] yMax]) / $dbu}]
  set core_top [expr {double([[[ord::get_db_block] getCoreArea] yMax]) / $dbu}]
  set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$bank_top + 2}] [expr {$core_top - 2}]] \
    -pin_names core_clk
}

# CLOCK SPINE
set spine_buffer BUFx12_ASAP7_75t_L
set tap_buffer BUFx4_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set trunk_pitch 90.0               ;# um between trunk repeaters
set register_tap_delay_cells 0     ;# matches the top's registers to the banks' internal latency
