# usage: CLASS_LEVEL=wsf_bank CLASS_STAGE=place [CLASS_SPEF=FILE] [CLASS_REPORT=FILE] \
#          openroad -no_init -no_splash -exit scripts/path_classes.tcl
# Worst setup path of each path class at the slow corner, with its slack and
# logic depth. A class is a pattern on the startpoint and one on the
# endpoint; each endpoint's worst path goes to the first class that matches,
# and a path that matches none is counted as other.
set level $::env(CLASS_LEVEL)
set stage $::env(CLASS_STAGE)
source [file join [file dirname [info script]] .. flow [string map {wsf_ {}} $level] setup.tcl]
set views [expr {$level eq "wsf_top" ? $bank_views : {}}]
open_stage $level $stage {slow} $views

# PARASITICS AND CONSTRAINTS
set clock_tree_built [expr {$stage ni {floorplan place global_route}}]
read_constraints $sdc_func $clock_tree_built
if {[info exists ::env(CLASS_SPEF)]} {
  read_spef -corner slow $::env(CLASS_SPEF)
  read_constraints $sdc_func $clock_tree_built
} else {
  estimate_parasitics -placement
}

# CLASSES
# name, startpoint pattern, endpoint pattern
set classes(wsf_bank) {
  {sram_read      {u_sram\.u_macro}           {.}}
  {plru_read      {^(plru_set|u_plru\.)}      {^u_lookup\.chk_plru}}
  {compare        {^(chk_word|u_lookup\.chk_)} {^sel_}}
  {victim         {^sel_}                     {^u_select\.}}
  {input_ports    {^[a-z_]+(\[\d+\])?$}       {.}}
  {output_ports   {.}                         {^[a-z_]+(\[\d+\])?$}}
}
set classes(wsf_top) {
  {bank_outputs   {^u_bank\d/}                {.}}
  {merge_select   {^u_merge\.}                {^(snp_|u_merge\.snp)}}
  {merge          {^u_merge\.}                {.}}
  {recall_search  {^u_recall_queue\.}         {^u_recall_queue\.}}
  {input_ports    {^[a-z_]+(\[\d+\])?$}       {.}}
  {output_ports   {.}                         {^[a-z_]+(\[\d+\])?$}}
}

proc is_launch {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL"} {
    return 1
  }
  set cell [get_property $inst ref_name]
  return [regexp {^(SDF|DFF|DHL|DLL|fakeram|fakeregfile|wsf_bank)} $cell]
}

# PATHS
# One path for each endpoint, worst first. The path's pins run from the
# endpoint back through the launching clock, so the data part is what lies
# before the launching register or port.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set worst [dict create]
set counts [dict create]
foreach end $ends {
  set pins [[$end path] pins]
  set data {}
  foreach pin $pins {
    lappend data $pin
    if {[llength $data] > 1 && [is_launch $pin] && [get_property $pin direction] ne "input"} {
      break
    }
  }
  set end_name [get_full_name [lindex $data 0]]
  set start_name [get_full_name [lindex $data end]]
  set cells {}
  foreach pin [lrange $data 1 end-1] {
    if {[$pin instance] ne "NULL"} {
      lappend cells [get_full_name [$pin instance]]
    }
  }
  set depth [llength [lsort -unique $cells]]
  set class other
  foreach entry $classes($level) {
    lassign $entry name start_pattern end_pattern
    if {[regexp $start_pattern $start_name] && [regexp $end_pattern $end_name]} {
      set class $name
      break
    }
  }
  dict incr counts $class
  if {![dict exists $worst $class]} {
    dict set worst $class [list [expr {1e12 * [$end slack]}] $depth $start_name $end_name]
  }
}

# REPORT
set lines [list [format "%s %s: worst setup path of each class, slow corner, %s parasitics" $level $stage \
  [expr {[info exists ::env(CLASS_SPEF)] ? "extracted" : "estimated"}]]]
lappend lines [format "%-14s %9s %6s %9s  %s" class endpoints depth "slack ps" "startpoint -> endpoint"]
foreach entry [concat $classes($level) {{other {} {}}}] {
  set name [lindex $entry 0]
  if {![dict exists $worst $name]} {
    lappend lines [format "%-14s %9d %6s %9s" $name 0 - -]
    continue
  }
  lassign [dict get $worst $name] slack depth start_name end_name
  lappend lines [format "%-14s %9d %6d %9.1f  %s -> %s" $name [dict get $counts $name] $depth $slack \
    $start_name $end_name]
}
set report [join $lines "\n"]
puts $report
if {[info exists ::env(CLASS_REPORT)]} {
  set channel [open $::env(CLASS_REPORT) w]
  puts $channel $report
  close $channel
}
if {[dict size $counts] == 0} {
  error "no timing path found"
}
