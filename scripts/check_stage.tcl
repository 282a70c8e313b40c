# Run by scripts/check_stage.sh: openroad -exit scripts/check_stage.tcl with
# CHECK_LEVEL, CHECK_STAGE and CHECK_SDC set.
set level $::env(CHECK_LEVEL)
source [file join flow [string map {wsf_ {}} $level] setup.tcl]
open_stage $level $::env(CHECK_STAGE) {slow}
set failures 0

# CONSTRAINTS
# Read as sign-off reads them, with the case analysis of the mode in place.
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
sta::with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set count [llength [lsearch -all -regexp [split $unconstrained \n] {^\s+\S}]]
if {[regexp {There are (\d+) unconstrained endpoints} $unconstrained match total]} {
  set count $total
}
puts "unconstrained endpoints: $count"
if {$count > 0} {
  puts [string range $unconstrained 0 2000]
  incr failures
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "macro $name is not placed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro $name lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "macro $name is off the manufacturing grid"
    incr failures
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "macros [$first getName] and [$second getName] overlap"
      incr failures
    }
  }
}
puts "macros checked: [llength $macros]"

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supplies
    }
  }
}
puts "unconnected supply pins: $open_supplies"
if {$open_supplies > 0} {
  incr failures
}

if {$failures > 0} {
  puts "check_stage $level $::env(CHECK_STAGE): FAIL ($failures)"
  exit 1
}
puts "check_stage $level $::env(CHECK_STAGE): PASS"
