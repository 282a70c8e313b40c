source [file join [file dirname [info script]] setup.tcl]
open_stage $level place {slow fast} $bank_views
read_constraints $sdc_func 0
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPINE GEOMETRY
# core_clk enters on the west edge and runs east along the north channel to
# a root over the centre column. From there a balanced tree in the channel
# reaches the four bank clock pins over equal lengths: a branch between each
# pair of banks, and a tap above each bank's pin.
set banks [bank_instances]
set bank_pins {}
set bank_x {}
foreach bank $banks {
  set iterm [$bank findITerm core_clk]
  lassign [$iterm getAvgXY] found x y
  lappend bank_pins "[$bank getName]/core_clk"
  lappend bank_x [expr {double($x) / $dbu}]
}
set bank_top [expr {double([[[lindex $banks 0] getBBox] yMax]) / $dbu}]
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set spine_y [expr {($bank_top + $core_top) / 2}]
set tap_y [expr {$bank_top + $macro_halo_y + 0.5}]
set root_x [expr {([lindex $bank_x 1] + [lindex $bank_x 2]) / 2}]
set west_branch_x [expr {([lindex $bank_x 0] + [lindex $bank_x 1]) / 2}]
set east_branch_x [expr {([lindex $bank_x 2] + [lindex $bank_x 3]) / 2}]

# TRUNK
# Repeaters at most trunk_pitch apart from the clock pin to the root. Each
# drives every load of the net, so the last one is the root.
set source_net [[$block findBTerm core_clk] getNet]
set pin_x [expr {double([[[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox] xMax]) / $dbu}]
set trunk_length [expr {$root_x - $pin_x}]
set repeaters [expr {int(ceil($trunk_length / $trunk_pitch))}]
set net [$source_net getName]
for {set index 1} {$index <= $repeaters} {incr index} {
  set x [expr {$pin_x + $trunk_length * $index / $repeaters}]
  set name [expr {$index == $repeaters ? "clock_root" : "clock_trunk_$index"}]
  insert_buffer -net $net -buffer_cell $spine_buffer -location [list $x $spine_y] \
    -buffer_name $name -net_name $name
  set net $name
}

# REGISTER TAP
# Every other load of the root (the top's flip-flops, clock gates and the
# recall-queue macros) moves to its own tap, whose tree is built below.
# The tap can be delayed to match the banks' internal latency. The macros
# stay on the builder's macro branch of that tree, as in the bank.
set register_loads {}
foreach pin [get_pins -of_objects [get_nets clock_root] -filter "direction == input"] {
  if {[get_full_name $pin] ni $bank_pins && [get_full_name [get_cells -of_objects $pin]] ne "clock_root"} {
    lappend register_loads $pin
  }
}
insert_buffer -net clock_root -load_pins $register_loads -buffer_cell $spine_buffer \
  -location [list $root_x [expr {$spine_y - 2}]] -buffer_name clock_registers -net_name clock_registers
set register_net clock_registers
for {set index 1} {$index <= $register_tap_delay_cells} {incr index} {
  insert_buffer -net $register_net -buffer_cell $delay_buffer \
    -location [list $root_x [expr {$spine_y - 2}]] -buffer_name clock_registers_delay_$index \
    -net_name clock_registers_delay_$index
  set register_net clock_registers_delay_$index
}

# BRANCHES AND TAPS
insert_buffer -net clock_root -load_pins [get_pins [lrange $bank_pins 0 1]] -buffer_cell $spine_buffer \
  -location [list $west_branch_x $spine_y] -buffer_name clock_branch_west -net_name clock_branch_west
insert_buffer -net clock_root -load_pins [get_pins [lrange $bank_pins 2 3]] -buffer_cell $spine_buffer \
  -location [list $east_branch_x $spine_y] -buffer_name clock_branch_east -net_name clock_branch_east
foreach bank $banks pin $bank_pins x $bank_x branch {west west east east} {
  set name "clock_tap_[$bank getName]"
  insert_buffer -net clock_branch_$branch -load_pins [get_pins $pin] -buffer_cell $tap_buffer \
    -location [list $x $tap_y] -buffer_name $name -net_name $name
}
set spine_cells [get_cells {clock_trunk_* clock_root clock_branch_* clock_tap_* clock_registers*}]
set_dont_touch $spine_cells
foreach cell $spine_cells {
  [[ord::get_db_block] findInst [get_full_name $cell]] setPlacementStatus FIRM
}

# REGISTER TREES
# Only the nets listed get a tree, so the spine is not buffered again. Gated
# nets are listed too, since a net behind a clock gate left out of the list
# gets no tree.
set tree_roots [list $register_net]
set pending $tree_roots
while {$pending ne {}} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gated [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
      lappend tree_roots $gated
      lappend pending $gated
    }
  }
}
lappend tree_roots [get_full_name [get_nets -of_objects [get_ports reg_clk]]]
clock_tree_synthesis -clk_nets $tree_roots -root_buf $spine_buffer \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
detailed_placement

# TIMING REPAIR
read_constraints $sdc_func 1
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose

save_stage $level clock
estimate_parasitics -placement
report_clock_latency -clocks core_clk
report_stage_timing $level clock
