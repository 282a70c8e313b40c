set level $::env(WSF_ECO_LEVEL)
source [file join [file dirname [info script]] .. [string map {wsf_ {}} $level] setup.tcl]
source [file join $project_root flow common eco.tcl]
foreach name {WSF_ECO_SWAPS WSF_ECO_STAGE WSF_ECO_MARGIN} {
  if {![info exists ::env($name)]} {
    error "$name must be set: the list to write, the database's stage and the setup aim in ps"
  }
}
set setup_margin $::env(WSF_ECO_MARGIN)
set extra_views [expr {[info exists bank_views] ? $bank_views : {}}]
open_stage $level $::env(WSF_ECO_STAGE) {slow fast} $extra_views
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set block [ord::get_db_block]

# The flow bars the fractional drives (*xp*), so that repair adds no weak
# cell. A threshold swap keeps the size of a cell that synthesis placed, but
# with the other flavours of INVxp67 barred the resizer took INVx1 at SL for
# an INVxp67 at R, a change of layout that apply_swap_list refuses (run of
# eed8914). Here the bar is lifted, since this session only swaps flavours.
unset_dont_use [get_lib_cells */*xp*_ASAP7_75t_*]
read_extracted [file join $level_dir route.spef]

# FIXED FLAVOURS
# The resizer's threshold swap passes over a do-not-touch instance. Marking
# the masters do-not-use stops the registers too, but not the clock tree,
# whose buffers share their masters with the data paths. The marks live in
# this session only, since it saves no database.
dict for {name inst} [fixed_flavour_instances] {
  $inst setDoNotTouch 1
}

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# The global router's callbacks follow each swap (without an incremental
# session open, the first swap crashed the tool in addDirtyNet).
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap \
  -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
global_route -end_incremental

set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "the threshold swaps added the instance $name"
  }
  set master [[$inst getMaster] getName]
  if {[dict get $masters_before $name] ne $master} {
    lappend swaps [list $name [dict get $masters_before $name] $master]
  }
}
write_swap_list $::env(WSF_ECO_SWAPS) "setup threshold swaps chosen by flow/common/eco_setup_swaps.tcl" $swaps
puts "$level eco swaps: [llength $swaps] threshold swaps written to $::env(WSF_ECO_SWAPS)"
