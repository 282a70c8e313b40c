source [file join [file dirname [info script]] setup.tcl]

# NETLIST AND CONSTRAINTS
read_physical_views
read_timing_views {slow fast}
read_verilog $netlist
link_design $level
set_flow_dont_use
read_constraints $sdc_func 0

# CORE SIZE
# The core holds the synthesized cells and the macros at the target
# utilization, with the rows in whole pairs so that every row keeps its rail.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 4} {
  error "expected four fakeram_256x128 macros in $level, found [llength $macros]"
}

set site_width 0.054
set row_pair 0.54
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {$row_pair * round(sqrt($core_area / $core_aspect) / $row_pair)}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]
puts [format "%s: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $level $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
# Two facing pairs: in each pair the west macro is mirrored so that both
# pin edges face the pin channel between them. The first pair sits on the
# core's west edge, the second leaves equal room between the pairs and
# east of them, where the bank's pins are.
set by_name {}
foreach inst $macros {
  lappend by_name [list [$inst getName] $inst]
}
set macros {}
foreach entry [lsort -dictionary -index 0 $by_name] {
  lappend macros [lindex $entry 1]
}
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
set spare_width [expr {$core_width - 4 * $macro_width - 2 * $pin_channel_width}]
if {$spare_width < 2 * $pin_channel_width} {
  error "core width $core_width um leaves [format %.1f $spare_width] um beside the macro pairs"
}
set pair_gap [expr {$spare_width / 2}]
set macro_y [expr {$core_margin + $row_pair * round(($core_height - $macro_height) / 2 / $row_pair)}]
set pair_pitch [expr {2 * $macro_width + $pin_channel_width + $pair_gap}]
foreach inst $macros index {0 1 2 3} {
  set pair [expr {$index / 2}]
  set x [expr {$core_margin + $pair * $pair_pitch}]
  if {$index % 2} {
    set x [expr {$x + $macro_width + $pin_channel_width}]
    set orientation R0
  } else {
    set orientation MY
  }
  set x [expr {$site_width * round($x / $site_width)}]
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ROWS, KEEP-OUTS AND TAPS
# The rows are cut around each macro by its halo, which keeps cells off the
# macro edges and leaves the pin edge free for access.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# PINS
# Every signal pin is on the east edge in its northern part, in groups by
# interface from north to south, spread evenly on M4 tracks with one empty
# slot between groups. The clock enters at the middle of the north edge,
# where the top's spine reaches each bank.
set pin_groups {
  {res_*}
  {ack_*}
  {req_*}
  {cfg_* log_* init_done}
  {core_rst_n scan_en test_mode scan_in* scan_out*}
}
set east_pins {}
foreach patterns $pin_groups {
  set group {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
  }
  if {$group eq {}} {
    error "pin group {$patterns} matches no port"
  }
  lappend east_pins {*}[lsort -dictionary $group] {}
}
set east_pins [lrange $east_pins 0 end-1]

set unplaced {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $east_pins && $name ne "core_clk"} {
    lappend unplaced $name
  }
}
if {$unplaced ne {}} {
  error "ports without a pin side: $unplaced"
}

set m4_pitch 0.048
set m4_offset 0.012
set band_top [expr {[lindex $pin_band 1] * $die_height}]
set band_bottom [expr {[lindex $pin_band 0] * $die_height}]
set pin_pitch [expr {$m4_pitch * floor(($band_top - $band_bottom) / ([llength $east_pins] - 1) / $m4_pitch)}]
set y [expr {$m4_offset + $m4_pitch * floor(($band_top - $m4_offset) / $m4_pitch)}]
foreach name $east_pins {
  if {$name ne {}} {
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $y] \
      -pin_size {0.084 0.024} -force_to_die_boundary
  }
  set y [expr {$y - $pin_pitch}]
}

set m5_pitch 0.048
set m5_offset 0.012
set clock_x [expr {$m5_offset + $m5_pitch * round(($die_width / 2 - $m5_offset) / $m5_pitch)}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $clock_x $die_height] \
  -pin_size {0.024 0.084} -force_to_die_boundary

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage $level floorplan
