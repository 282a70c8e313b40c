set level wsf_bank
source [file join [file dirname [info script]] .. common library.tcl]
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
set level_dir [file join $build_root $level]
file mkdir [file join $level_dir reports]

set netlist [file join $level_dir synth.v]
set sdc_func [file join $project_root constraints wsf_bank_func.sdc]

set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# FLOORPLAN
set target_utilization 0.54
set core_aspect 1.2                ;# width over height
set core_margin 1.08
set pin_channel_width 16.0         ;# RD registers, way checks and hold buffers of one pair
set macro_halo_x 1.08
set macro_halo_y 1.08
set pin_band {0.40 0.97}           ;# share of the east edge, from the south, that holds the pins

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# PLACEMENT
set place_density 0.60
