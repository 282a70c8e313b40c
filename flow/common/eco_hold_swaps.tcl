set level $::env(WSF_ECO_LEVEL)
source [file join [file dirname [info script]] .. [string map {wsf_ {}} $level] setup.tcl]
source [file join $project_root flow common eco.tcl]
foreach name {WSF_ECO_SWAPS WSF_ECO_STAGE WSF_ECO_MARGIN} {
  if {![info exists ::env($name)]} {
    error "$name must be set: the list to write, the database's stage and the hold margin in ps"
  }
}
set hold_margin $::env(WSF_ECO_MARGIN)
set swap_rounds 200

# FAST CORNER ALONE
# One corner at a time, as sign-off reads them, so that the port budgets'
# reference pin is picked from the fast corner's extracted clock arrivals.
set extra_views [expr {[info exists bank_views] ? $bank_views : {}}]
open_stage $level $::env(WSF_ECO_STAGE) {fast} $extra_views
read_extracted [file join $level_dir route.spef] {fast}
set block [ord::get_db_block]
set db [ord::get_db]
set fixed [fixed_flavour_instances]

proc hold_worst {} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
}

# SLOWABLE CELL
# The cell on a path's data part nearest its endpoint that a swap can slow
# down. The path's pins run from the endpoint back to its start, and with
# propagated clocks on through the launching clock's tree, so the search
# stops at the launching register, clock cell, array or bank: a clock
# buffer slowed down would move every register below it.
proc slowable_cell {path_end} {
  global db fixed
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cells [get_cells -of_objects $pin]
    if {[llength $cells] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [lindex $cells 0]]
    if {[dict exists $fixed [$inst getName]] || [[$inst getMaster] isBlock]} {
      return {}
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^((BUF|INV|HB)[^_]*_ASAP7_75t)_(L|SL)$} $master match footprint]} {
      continue
    }
    set slower ${footprint}_R
    if {[$db findMaster $slower] eq "NULL"} {
      continue
    }
    return [list $inst $master $slower]
  }
  return {}
}

# SWAPS
# Every endpoint below the margin is taken in turn: the buffer or inverter
# on its path nearest the endpoint that is not yet of the slowest flavour
# (R) becomes so, and the timing is read again.
set before [hold_worst]
puts [format "%s eco swaps: hold %.2f ps before, margin %.1f ps" $level $before $hold_margin]
set swaps {}
set stuck {}
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
  set made 0
  foreach path_end $ends {
    set endpoint [get_full_name [$path_end pin]]
    set choice [slowable_cell $path_end]
    if {![llength $choice]} {
      dict set stuck $endpoint [expr {1e12 * [$path_end slack]}]
      continue
    }
    lassign $choice inst master slower
    if {![$inst swapMaster [$db findMaster $slower]]} {
      error "the master of [$inst getName] could not be swapped to $slower"
    }
    lappend swaps [list [$inst getName] $master $slower]
    incr made
    # One swap a round: a swapped cell can lie on the next path too.
    break
  }
  if {$made == 0} {
    break
  }
}
set after [hold_worst]
puts [format "%s eco swaps: %d swaps, hold %.2f ps after, %d endpoints below the margin with no cell left to slow" \
  $level [llength $swaps] $after [dict size $stuck]]
dict for {endpoint slack} $stuck {
  puts [format "%s eco swaps: no swap left on the path to %s (%.2f ps)" $level $endpoint $slack]
}

# The list is written with the original masters, in the order made; a cell
# swapped twice (SL, then L) appears once, from its first master to its last.
set first [dict create]
set last [dict create]
foreach swap $swaps {
  lassign $swap name master slower
  if {![dict exists $first $name]} {
    dict set first $name $master
  }
  dict set last $name $slower
}
set merged {}
dict for {name master} $first {
  lappend merged [list $name $master [dict get $last $name]]
}
write_swap_list $::env(WSF_ECO_SWAPS) "hold threshold swaps chosen by flow/common/eco_hold_swaps.tcl" $merged
puts "$level eco swaps: [dict size $first] threshold swaps written to $::env(WSF_ECO_SWAPS)"
