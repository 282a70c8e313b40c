# usage: openroad -no_init -no_splash -exit scripts/hold_estimate_change.tcl
source [file join [file dirname [info script]] .. flow bank setup.tcl]
open_stage $level route {slow fast}
read_constraints $sdc_func 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# ENDPOINTS
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    foreach pin {SI D} {
      lappend pins [list [$inst getName]/$pin $pin]
    }
  }
}

proc hold_slacks {pins} {
  set slacks {}
  foreach entry $pins {
    set pin [get_pins [lindex $entry 0]]
    lappend slacks [get_property $pin slack_min]
  }
  return $slacks
}

# HOLD SLACK BY ESTIMATE
# The clock stage repairs on the placement estimate and the route stage on
# the global routes. The routed database's own wires are the reference.
estimate_parasitics -placement
set placement [hold_slacks $pins]

global_route -allow_congestion
estimate_parasitics -global_routing
set routes [hold_slacks $pins]

read_spef -corner slow [file join $level_dir route.spef]
read_spef -corner fast [file join $level_dir route.spef]
set extracted [hold_slacks $pins]

# SUMMARY
proc percentile {values share} {
  set sorted [lsort -real $values]
  set index [expr {int(floor($share * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

set report [file join $level_dir reports hold_estimate_change.csv]
set channel [open $report w]
puts $channel "pin,kind,placement_ps,global_route_ps,extracted_ps"
foreach kind {SI D} {
  foreach estimate {placement routes} {
    set changes {}
    foreach entry $pins first [set $estimate] last $extracted {
      if {[lindex $entry 1] eq $kind && $first < 1e6 && $last < 1e6} {
        lappend changes [expr {$last - $first}]
      }
    }
    puts [format "%s pins, %s to extracted: %d pins, change min %.1f ps, 0.1%% %.1f, 1%% %.1f, median %.1f, max %.1f" \
      $kind $estimate [llength $changes] [tcl::mathfunc::min {*}$changes] [percentile $changes 0.001] \
      [percentile $changes 0.01] [percentile $changes 0.5] [tcl::mathfunc::max {*}$changes]]
  }
}
foreach entry $pins first $placement second $routes last $extracted {
  puts $channel [format "%s,%s,%.2f,%.2f,%.2f" {*}$entry $first $second $last]
}
close $channel
puts "written $report"
