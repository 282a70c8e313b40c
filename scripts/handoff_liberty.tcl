source [file join [file dirname [info script]] .. flow common library.tcl]

# One corner a session, as for the bank's views: with several corners loaded
# every model gets the slow corner's clock-to-output.
set corner $::env(WSF_CORNER)
set database $::env(WSF_HANDOFF_DB)
set spef $::env(WSF_HANDOFF_SPEF)
set liberty $::env(WSF_HANDOFF_LIBERTY)
set bank_views [list wsf_bank [file join $::env(WSF_BANK_VIEWS) wsf_bank_CORNER.lib]]

read_db $database
read_timing_views [list $corner] $bank_views

# The SDC copy has no set_driving_cell, because write_timing_model would add
# the driver's delay to every input arc.
set ::clock_tree_built 1
read_sdc $::env(WSF_HANDOFF_SDC)
read_spef -corner $corner $spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $liberty]] $liberty

# SUPPLY PINS
# write_timing_model lists VDD and VSS as plain input pins. They become
# pg_pin groups on a voltage map at the corner's supply, as in the LEF.
set channel [open $liberty]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text match supply]} {
  error "no nom_voltage in $liberty"
}
foreach {pin type} {VDD primary_power VSS primary_ground} {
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
puts "$liberty: corner $corner, supply $supply V"
