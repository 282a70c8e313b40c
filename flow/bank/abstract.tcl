source [file join [file dirname [info script]] setup.tcl]

# One corner a session, named by WSF_CORNER: with several corners loaded,
# every model gets the slow corner's clock-to-output, which hides hold
# misses at the top.
set corner $::env(WSF_CORNER)
set stage [expr {[info exists ::env(WSF_ABSTRACT_STAGE)] ? $::env(WSF_ABSTRACT_STAGE) : "eco"}]
set views_dir [file join $level_dir views]
file mkdir $views_dir

open_stage $level $stage [list $corner]

# The SDC leaves out the input driving cell while WSF_TIMING_MODEL is set,
# because write_timing_model would add the clock driver's delay to every arc.
set ::env(WSF_TIMING_MODEL) 1
set ::clock_tree_built [expr {$stage ni {floorplan power place}}]
read_sdc $sdc_func

# The routed stages read their extracted wires: the ECO stage's own SPEF, or
# the routing stage's.
if {$stage in {route eco}} {
  read_spef -corner $corner [file join $level_dir $stage.spef]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
set liberty [file join $views_dir wsf_bank_$corner.lib]
write_timing_model -library_name wsf_bank_$corner $liberty

# SUPPLY PINS
# write_timing_model lists VDD and VSS as plain input pins, which the LEF
# has as supply pins. They are rewritten as pg_pin groups on a voltage map
# at the corner's supply.
set channel [open $liberty]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text match supply]} {
  error "no nom_voltage in $liberty"
}
set supplies {VDD primary_power VSS primary_ground}
foreach {pin type} $supplies {
  set pattern [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $pin]
  set group "pg_pin(\"$pin\") \{\n      voltage_name : $pin;\n      pg_type : $type;\n    \}"
  if {[regsub $pattern $text $group text] != 1} {
    error "supply pin $pin not found once in $liberty"
  }
}
set voltages [format "  voltage_map (VDD, %s);\n  voltage_map (VSS, 0.0);\n" $supply]
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$voltages" text
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir wsf_bank.lef]
}
