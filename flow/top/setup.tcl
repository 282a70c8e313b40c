set level wsf_top
source [file join [file dirname [info script]] .. common library.tcl]
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
set level_dir [file join $build_root $level]
file mkdir [file join $level_dir reports]

set netlist [file join $level_dir synth.v]
set sdc_func [file join $project_root constraints wsf_top_func.sdc]
# The bank's views can be taken from another build with WSF_BANK_VIEWS.
if {[info exists ::env(WSF_BANK_VIEWS)]} {
  set bank_view_dir [file normalize $::env(WSF_BANK_VIEWS)]
} else {
  set bank_view_dir [file join $build_root wsf_bank views]
}
set bank_lef [file join $bank_view_dir wsf_bank.lef]
set bank_views [list wsf_bank [file join $bank_view_dir wsf_bank_CORNER.lib]]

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
set port_buffer BUFx2_ASAP7_75t_R
set repeater_buffer BUFx4_ASAP7_75t_R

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
# clocks, resets, test controls and the top's own scan chains are on the
# west edge.
# A bank's scan ports go on the south edge under that bank, next to the edge
# that carries its pins, because from the west edge the chains of the far
# banks miss their 200 ps budget.
set scan_pin_span 10.0             ;# um of the south edge under a bank for its scan ports

proc scan_port_bank {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "wsf_bank"} {
      return $iterm
    }
  }
  return NULL
}

proc constrain_top_pins {} {
  global scan_pin_span
  set banks [bank_instances]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centre_west [expr {double([[[lindex $banks 1] getBBox] xMax]) / $dbu}]
  set centre_east [expr {double([[[lindex $banks 2] getBBox] xMin]) / $dbu}]

  set north {}
  set south {}
  set west {}
  set bank_scan [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "core_clk"} {
      continue
    } elseif {[regexp {^(mesh_req_|snp_|rcl_ack_)} $name]} {
      lappend north $name
    } elseif {[regexp {^llc_rsp_} $name]} {
      lappend south $name
    } elseif {[regexp {^scan_(in|out)\[} $name] && [set iterm [scan_port_bank $name]] ne "NULL"} {
      dict lappend bank_scan [[$iterm getInst] getName] $name
    } else {
      lappend west $name
    }
  }
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $centre_west $centre_east] -pin_names $north
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $centre_west $centre_east] -pin_names $south
  set_io_pin_constraint -region left:* -pin_names $west

  foreach bank $banks {
    set name [$bank getName]
    if {![dict exists $bank_scan $name]} {
      error "no scan port of the top reaches $name"
    }
    set box [$bank getBBox]
    set pin_box [[scan_port_bank [lindex [dict get $bank_scan $name] 0]] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
      set edge [expr {double([$box xMax]) / $dbu}]
      set span [list [expr {$edge - $scan_pin_span}] $edge]
    } else {
      set edge [expr {double([$box xMin]) / $dbu}]
      set span [list $edge [expr {$edge + $scan_pin_span}]]
    }
    set_io_pin_constraint -region [format "bottom:%.3f-%.3f" {*}$span] -pin_names [dict get $bank_scan $name]
  }

  # The clock enters level with the north channel, where its spine runs.
  set bank_top [expr {double([[[lindex $banks 0] getBBox] yMax]) / $dbu}]
  set core_top [expr {double([[[ord::get_db_block] getCoreArea] yMax]) / $dbu}]
  set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$bank_top + 2}] [expr {$core_top - 2}]] \
    -pin_names core_clk
}

# CHANNEL REPEATERS
# A net between an outer bank and the centre column runs up the plain
# channel, along the north channel and down again, about 300 um. Repair
# cannot buffer it, because its Steiner tree crosses the inner bank, so each
# gets a repeater. A bank input gets it in the north channel halfway between
# the bank's pin edge and the centre column. A bank output gets it beside
# the pin, because the bank's output delay grows by about 180 ps from 1 fF
# to 23 fF of load.
proc insert_channel_repeaters {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set banks [bank_instances]
  set centre_west [[[lindex $banks 1] getBBox] xMax]
  set centre_east [[[lindex $banks 2] getBBox] xMin]
  set bank_top [[[lindex $banks 0] getBBox] yMax]
  set channel_y [expr {($bank_top + [[$block getCoreArea] yMax]) / 2.0 / $dbu}]
  set count 0
  foreach bank [list [lindex $banks 0] [lindex $banks 3]] edge [list [[[lindex $banks 0] getBBox] xMax] \
      [[[lindex $banks 3] getBBox] xMin]] centre_edge [list $centre_west $centre_east] {
    set repeater_x [expr {($edge + $centre_edge) / 2.0 / $dbu}]
    foreach iterm [$bank getITerms] {
      set net [$iterm getNet]
      set pin [get_pins "[$bank getName]/[[$iterm getMTerm] getName]"]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [get_property $pin is_clock]} {
        continue
      }
      set far 0
      foreach other [$net getITerms] {
        if {[$other getInst] ne $bank} {
          lassign [$other getAvgXY] found x y
          set far [expr {$far || abs($x - $edge) > abs($centre_edge - $edge)}]
        }
      }
      if {!$far} {
        continue
      }
      incr count
      set name channel_repeater_$count
      if {[$iterm isInputSignal]} {
        insert_buffer -load_pins $pin -buffer_cell $cell -location [list $repeater_x $channel_y] \
          -buffer_name $name -net_name $name
      } else {
        lassign [$iterm getAvgXY] found x y
        set beside_x [expr {($edge + ($centre_edge > $edge ? 1 : -1) * $dbu) / double($dbu)}]
        insert_buffer -net [$net getName] -buffer_cell $cell -location [list $beside_x [expr {double($y) / $dbu}]] \
          -buffer_name $name -net_name $name
      }
    }
  }
  puts "channel repeaters: $count"
}

# CLOCK SPINE
# The spine uses the f variant, since the tree builder skips a net driven by
# a cell of its own buffer list (CTS-0105). With the plain BUFx12 it left
# 187 flip-flops and the clock gates on the register tap without a tree.
set spine_buffer BUFx12f_ASAP7_75t_L
set tap_buffer BUFx4f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step 24.0                ;# ps of a delay buffer with its wire at the slow corner
set trunk_pitch 90.0               ;# um between trunk repeaters
set recall_clock_buffer BUFx8_ASAP7_75t_L
set recall_buffer_delay 25.0       ;# ps of that buffer at the slow corner
set recall_clock_lead 50.0         ;# ps that the register files are clocked ahead of the registers
