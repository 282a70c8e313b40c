# usage: CHAIN_DB=build/wsf_bank/eco.odb openroad -no_init -no_splash -exit scripts/scan_chain_length.tcl
source [file join [file dirname [info script]] .. flow common library.tcl]
read_physical_views
read_db $::env(CHAIN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan inputs reached from a net, through buffers.
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chain_loads $output]
      }
    }
  }
  return $found
}

# CHAINS
# Manhattan length between cell origins, from the scan_in pin to the last
# flop.
set total_length 0.0
set total_flops 0
foreach bterm [lsort [lmap term [$block getBTerms] {expr {[string match {scan_in*} [$term getName]] ? [$term getName] : [continue]}}]] {
  set port [$block findBTerm $bterm]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set net [$port getNet]
  set flops 0
  set length 0
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    lassign [$inst getLocation] next_x next_y
    incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
    incr flops
    set net [[$inst findITerm QN] getNet]
    if {$flops > 100000} {
      error "$bterm: the chain does not end"
    }
  }
  if {[llength $loads] > 1} {
    error "$bterm: a hop reaches [llength $loads] scan inputs"
  }
  set length [expr {double($length) / $dbu}]
  puts [format "%s: %d flops, %.1f um" $bterm $flops $length]
  set total_length [expr {$total_length + $length}]
  incr total_flops $flops
}
puts [format "chains: %d flops, %.2f mm" $total_flops [expr {$total_length / 1000.0}]]
