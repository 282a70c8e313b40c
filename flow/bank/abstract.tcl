source [file join [file dirname [info script]] setup.tcl]

# One corner a session, named by WSF_CORNER: with several corners loaded,
# every model gets the slow corner's clock-to-output, which hides hold
# misses at the top.
set corner $::env(WSF_CORNER)
set stage [expr {[info exists ::env(WSF_ABSTRACT_STAGE)] ? $::env(WSF_ABSTRACT_STAGE) : "place"}]
set views_dir [file join $level_dir views]
file mkdir $views_dir

open_stage $level $stage [list $corner]

# The SDC leaves out the input driving cell while WSF_TIMING_MODEL is set,
# because write_timing_model would add the clock driver's delay to every arc.
set ::env(WSF_TIMING_MODEL) 1
set ::clock_tree_built [expr {$stage ni {floorplan power place}}]
read_sdc $sdc_func

if {$stage eq "route"} {
  read_spef -corner $corner [file join $level_dir route.spef]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name wsf_bank_$corner [file join $views_dir wsf_bank_$corner.lib]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir wsf_bank.lef]
}
