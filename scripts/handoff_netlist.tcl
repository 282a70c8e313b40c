set level $::env(WSF_HANDOFF_LEVEL)
set database $::env(WSF_HANDOFF_DB)
set out_dir $::env(WSF_HANDOFF_OUT)
read_db $database
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# Fill, taps, decaps and end caps have a LEF but no Liberty model, so
# get_lib_cells finds none of them (STA-0354) and write_verilog -remove_cells
# then gets an empty list and keeps them all. They are found here by their
# LEF class and passed by name, which write_verilog matches against the
# design's cells.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
  }
}
if {![llength $physical_only]} {
  error "no fill, tap or decap master in $database"
}

set placed 0
set removed 0
foreach inst [$block getInsts] {
  incr placed
  if {[[$inst getMaster] getName] in $physical_only} {
    incr removed
  }
}
puts "$level: $placed instances, $removed physical-only"

# NETLISTS
# The logical netlist is for simulation and equivalence, the physical one,
# with supplies, fill and taps, for LVS.
write_verilog -remove_cells $physical_only [file join $out_dir $level.v]
write_verilog -include_pwr_gnd [file join $out_dir ${level}_physical.v]

# ABSTRACT
if {[info exists ::env(WSF_HANDOFF_LEF)] && $::env(WSF_HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(WSF_HANDOFF_LEF)
}
