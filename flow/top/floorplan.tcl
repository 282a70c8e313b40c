source [file join [file dirname [info script]] setup.tcl]

# NETLIST AND CONSTRAINTS
read_physical_views
read_lef $bank_lef
read_timing_views {slow fast} $bank_views
read_verilog $netlist
link_design $level
set_flow_dont_use
read_constraints $sdc_func 0

# STRIP
# The banks stand in a row on the core's south edge with the north channel
# above them, which sets the height. The width follows from the 5:1 outline,
# and the centre column takes what the west region, the banks and the two
# plain channels leave.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
set recall_macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "wsf_bank"} {
    lappend banks $inst
  } elseif {[$master isBlock]} {
    lappend recall_macros [list [$inst getName] $inst]
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set banks [bank_instances]
if {[llength $recall_macros] != 2} {
  error "expected two fakeregfile_128x64 macros, found [llength $recall_macros]"
}

set site_width 0.054
set row_pair 0.54
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set core_height [expr {$row_pair * ceil(($bank_height + $north_channel) / $row_pair)}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {$site_width * round($strip_aspect * $die_height / $site_width)}]
set core_width [expr {$die_width - 2 * $core_margin}]
set centre_width [expr {$core_width - $west_region - 4 * $bank_width - 2 * $bank_channel}]
if {$centre_width < 20.0} {
  error [format "centre column of %.1f um is too narrow" $centre_width]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# BANKS
# Banks 2 and 3 are mirrored so that every bank's pin edge faces the centre.
# The eastern pair is placed from the core's east edge, with a little room
# for place_macro's snap to the tracks.
set core_east [expr {$core_margin + $core_width - 0.1}]
set locations [list \
  [expr {$core_margin + $west_region}] \
  [expr {$core_margin + $west_region + $bank_width + $bank_channel}] \
  [expr {$core_east - 2 * $bank_width - $bank_channel}] \
  [expr {$core_east - $bank_width}]]
foreach inst $banks orientation {R0 R0 MY MY} x $locations {
  place_macro -macro_name [$inst getName] -location [list $x $core_margin] -orientation $orientation
}

# place_macro puts the M4 signal pins on their tracks but leaves the M5
# clock pin off its own. The bank blocks M5 and M6 around that pin, so the
# router reaches it only along a track (DRT-0073 otherwise), and each bank
# moves by less than half a track pitch to put it there.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] track_origin track_count \
  track_pitch
foreach inst $banks {
  set pin_box [[$inst findITerm core_clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set track_x [expr {$track_origin + round(double($pin_x - $track_origin) / $track_pitch) * $track_pitch}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $track_x - $pin_x}] $y
  $inst setPlacementStatus FIRM
}
set centre_west [expr {double([[[lindex $banks 1] getBBox] xMax]) / $dbu}]
set centre_east [expr {double([[[lindex $banks 2] getBBox] xMin]) / $dbu}]
set centre_width [expr {$centre_east - $centre_west}]

# RECALL QUEUE
# The two register files stand in the centre column below the band where
# the inner banks' pins enter it, with their pin edges facing each other.
set recall_macros [lsort -dictionary -index 0 $recall_macros]
set macro_master [[lindex $recall_macros 0 1] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_gap [expr {$centre_width / 3}]
set x [expr {($centre_west + $centre_east) / 2 - $macro_gap / 2 - $macro_width}]
set y [expr {$core_margin + $recall_queue_lift}]
foreach entry $recall_macros orientation {MY R0} {
  set x [expr {$site_width * round($x / $site_width)}]
  place_macro -macro_name [lindex $entry 0] -location [list $x $y] -orientation $orientation
  [lindex $entry 1] setPlacementStatus FIRM
  set x [expr {$x + $macro_width + $macro_gap}]
}

set free_area [expr {$core_width * $core_height - 4 * $bank_width * $bank_height}]
puts [format "%s: die %.2f x %.2f um, core %.2f x %.2f um, centre column %.2f um, top cells %.1f um2, macros %.1f um2, %.1f%% of the area outside the banks" \
  $level $die_width $die_height $core_width $core_height $centre_width $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $free_area}]]

# ROWS, KEEP-OUTS AND TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# PINS
constrain_top_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 4 -min_distance_in_tracks

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage $level floorplan
