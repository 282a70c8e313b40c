source [file join [file dirname [info script]] setup.tcl]
source [file join $project_root flow common clock.tcl]
open_stage $level route {slow fast} $bank_views
read_constraints $sdc_func 1

# FILL
# Plain filler cells of every threshold flavour, since the clock spine uses
# LVT buffers and a row segment next to one takes only an LVT filler
# (DPL-0050 with RVT fillers alone). Decap cells placed after routing can
# break spacing to the wires. Taps stay where the floorplan put them.
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose

# SUPPLIES OF THE FIXED CLOCK CELLS
# global_connect skips instances marked do-not-touch, which left the 22
# spine, tap and bank-match buffers of the clock stage with open supply
# pins. They are released for the connection and marked again.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
puts "$level final: [llength $held] fixed clock cells connected, $open_supplies open supply pins"
if {$open_supplies > 0} {
  error "$open_supplies supply pins are open"
}

save_stage $level final
write_def [file join $level_dir final.def]
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}] [file join $level_dir final.v]

# PARASITICS AND TIMING
# One set of extraction rules serves every corner. The SPEF is read for each
# corner on its own, or the fast corner keeps the slow one's wires.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $level_dir route.spef]
read_spef -corner slow [file join $level_dir route.spef]
read_spef -corner fast [file join $level_dir route.spef]
report_stage_timing $level route
report_hold $level route
report_design_area
