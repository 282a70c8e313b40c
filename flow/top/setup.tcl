set level wsf_top
source [file join [file dirname [info script]] .. common library.tcl]
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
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
# The channel repeaters are BUFx6f in LVT: on the second routed top, BUFx4
# (RVT) took 53 to 97 ps a segment on bank 0's slowest outputs and setup
# missed by 20.6 ps there; BUFx6f (LVT) takes about half (floorplan notes).
set repeater_buffer BUFx6f_ASAP7_75t_L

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
    if {$name in {core_clk core_rst_n}} {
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
  # The core reset enters beside it, since it runs along the same channel
  # to the port flip-flops in the centre column. Lower on the west edge it
  # first had to climb 60 um to the channel and missed setup by 55 ps at
  # the clock stage.
  set bank_top [expr {double([[[lindex $banks 0] getBBox] yMax]) / $dbu}]
  set core_top [expr {double([[[ord::get_db_block] getCoreArea] yMax]) / $dbu}]
  set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$bank_top + 2}] [expr {$core_top - 2}]] \
    -pin_names {core_clk core_rst_n}
}

# CHANNEL REPEATERS
# A net between an outer bank and the centre column runs up the plain
# channel, along the north channel and down again, about 300 um. Repair
# cannot buffer it well, because its Steiner tree crosses the inner bank, so
# each gets repeaters along that path at most repeater_spacing apart (the
# spacing is derived in the floorplan notes). A bank output also gets one
# beside its pin, because the bank's output delay grows by about 180 ps from
# 1 fF to 23 fF of load. Timing-driven placement has already buffered some
# of these nets next to the bank, so the far ends are found through
# buffers, and those buffers are removed first.
set repeater_spacing 110.0         ;# um, derived in the floorplan notes

# The point at distance along the path from a bank pin: up the plain
# channel beside the pin edge, along the north channel, and down to the far
# end of the net.
proc channel_path_point {edge_x direction pin_y channel_y end_x end_y distance} {
  set rise [expr {$channel_y - $pin_y}]
  set run [expr {abs($end_x - $edge_x)}]
  if {$distance <= $rise} {
    return [list [expr {$edge_x + $direction}] [expr {$pin_y + $distance}]]
  }
  if {$distance <= $rise + $run} {
    return [list [expr {$edge_x + $direction * ($distance - $rise)}] $channel_y]
  }
  return [list $end_x [expr {$channel_y - ($distance - $rise - $run)}]]
}

# The buffers between a bank pin and the far end of its net, and the far
# end's pins, for an output forward and for an input back to the driver.
proc channel_net_ends {iterm} {
  set buffers {}
  set ends {}
  if {[$iterm isInputSignal]} {
    set net [$iterm getNet]
    while {1} {
      set driver "NULL"
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        lappend ends $driver
        break
      }
      lappend buffers [$inst getName]
      set net [[$inst findITerm A] getNet]
    }
  } else {
    set pending [list [$iterm getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach other [$net getITerms] {
        if {![$other isInputSignal] || [$other getInst] eq [$iterm getInst]} {
          continue
        }
        set inst [$other getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers [$inst getName]
          lappend pending [[$inst findITerm Y] getNet]
        } else {
          lappend ends $other
        }
      }
    }
  }
  return [list $buffers $ends]
}

proc insert_channel_repeaters {cell} {
  global repeater_spacing
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set banks [bank_instances]
  set centre_west [expr {double([[[lindex $banks 1] getBBox] xMax]) / $dbu}]
  set centre_east [expr {double([[[lindex $banks 2] getBBox] xMin]) / $dbu}]
  set bank_top [expr {double([[[lindex $banks 0] getBBox] yMax]) / $dbu}]
  set channel_y [expr {($bank_top + double([[$block getCoreArea] yMax]) / $dbu) / 2.0}]
  set nets 0
  set count 0
  set removed 0
  foreach bank [list [lindex $banks 0] [lindex $banks 3]] \
      edge [list [expr {double([[[lindex $banks 0] getBBox] xMax]) / $dbu}] \
        [expr {double([[[lindex $banks 3] getBBox] xMin]) / $dbu}]] \
      centre_edge [list $centre_west $centre_east] direction {1 -1} {
    foreach iterm [$bank getITerms] {
      set net [$iterm getNet]
      set pin [get_pins "[$bank getName]/[[$iterm getMTerm] getName]"]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [get_property $pin is_clock]} {
        continue
      }
      lassign [channel_net_ends $iterm] buffers ends
      set far_x {}
      set far_y {}
      foreach other $ends {
        lassign [$other getAvgXY] found x y
        if {abs(double($x) / $dbu - $edge) > abs($centre_edge - $edge)} {
          lappend far_x [expr {double($x) / $dbu}]
          lappend far_y [expr {double($y) / $dbu}]
        }
      }
      if {[llength $far_x] == 0} {
        continue
      }
      set end_x [expr {[tcl::mathop::+ {*}$far_x] / [llength $far_x]}]
      set end_y [expr {min($channel_y, [tcl::mathop::+ {*}$far_y] / [llength $far_y])}]
      incr nets
      if {[llength $buffers] > 0} {
        remove_buffers {*}$buffers
        incr removed [llength $buffers]
        set net [$iterm getNet]
      }

      # Equal segments along the path from the pin to the far end
      lassign [$iterm getAvgXY] found x y
      set pin_y [expr {double($y) / $dbu}]
      set length [expr {$channel_y - $pin_y + abs($end_x - $edge) + $channel_y - $end_y}]
      set segments [expr {int(ceil($length / $repeater_spacing))}]
      if {[$iterm isInputSignal]} {
        set load $pin
        for {set index 1} {$index < $segments} {incr index} {
          set point [channel_path_point $edge $direction $pin_y $channel_y $end_x $end_y \
            [expr {$length * $index / $segments}]]
          incr count
          set name channel_repeater_$count
          set buffer [insert_buffer -load_pins $load -buffer_cell $cell -location $point \
            -buffer_name $name -net_name $name]
          set load [get_pins -of_objects $buffer -filter "direction == input"]
        }
      } else {
        set driven [$net getName]
        for {set index 0} {$index < $segments} {incr index} {
          set point [channel_path_point $edge $direction $pin_y $channel_y $end_x $end_y \
            [expr {$length * $index / $segments}]]
          incr count
          set name channel_repeater_$count
          set buffer [insert_buffer -net $driven -buffer_cell $cell -location $point \
            -buffer_name $name -net_name $name]
          set driven [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
        }
      }
    }
  }
  puts "channel repeaters: $count on $nets nets, $removed placement buffers removed"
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

# SPARE CLUSTERS
# Ten clusters (floorplan notes, section Spare cells): three in the centre
# column, each at the median of a third of its core_clk registers taken by
# height (merge, fill throttle, recall queue's control), with two kits of
# core_clk flops; one in the west region at the median of its reg_clk
# registers (register block), with a kit of reg_clk flops and a kit of
# gates only (no core_clk tree reaches the west region: a core_clk spare
# flop there hung on a centre-column leaf 300 um away, at 285 ps of clock
# slew, and took that leaf's port registers out of their skew limit); and
# kits of gates only
# in the north channel above each bank and in the two channels between
# banks, at the median of the repeaters and logic there, where no register
# of the top stands.
proc top_spare_clusters {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set cx0 [expr {double([$core xMin]) / $dbu}]
  set cy0 [expr {double([$core yMin]) / $dbu}]
  set cx1 [expr {double([$core xMax]) / $dbu}]
  set cy1 [expr {double([$core yMax]) / $dbu}]
  set banks {}
  foreach bank [bank_instances] {
    set box [$bank getBBox]
    lappend banks [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  set bank_top [lindex $banks 0 3]
  set clusters {}

  # Centre column, by thirds of its core_clk registers
  set column [list [lindex $banks 1 2] $cy0 [lindex $banks 2 0] $bank_top]
  set points [lsort -real -index 1 [spare_region_points $column register core_clk]]
  set total [llength $points]
  if {$total < 3} {
    error "centre column holds $total core_clk registers"
  }
  foreach third {0 1 2} name {centre_south centre_middle centre_north} {
    set group [lrange $points [expr {$third * $total / 3}] [expr {($third + 1) * $total / 3 - 1}]]
    set xs {}
    set ys {}
    foreach point $group {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    set x [spare_median $xs]
    set y [spare_median $ys]
    puts [format "spare region %s: core_clk register median of %d" $name [llength $group]]
    lappend clusters [list $name $x $y {core_clk core_clk}]
  }

  # West region, beside the register block
  set west [list $cx0 $cy0 [lindex $banks 0 0] $cy1]
  lassign [spare_region_point $west reg_clk] x y how
  puts "spare region west: $how"
  lappend clusters [list west $x $y {reg_clk ""}]

  # North channel above each bank, and the channels between banks
  set regions {}
  foreach bank $banks index {0 1 2 3} {
    lappend regions "north_$index" [list [lindex $bank 0] $bank_top [lindex $bank 2] $cy1]
  }
  lappend regions channel_01 [list [lindex $banks 0 2] $cy0 [lindex $banks 1 0] $bank_top]
  lappend regions channel_23 [list [lindex $banks 2 2] $cy0 [lindex $banks 3 0] $bank_top]
  foreach {name box} $regions {
    lassign [spare_region_point $box] x y how
    puts [format "spare region %s {%.1f %.1f %.1f %.1f}: %s" $name {*}$box $how]
    lappend clusters [list $name $x $y {""}]
  }
  return $clusters
}
