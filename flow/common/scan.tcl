# SCAN CHAINS
# Synthesis leaves every flip-flop as an SDFH scan flop with its SI tied low.
# The chains are stitched here by location after global placement: each
# clock's flops are ordered along columns, up one column and down the next,
# and cut into that clock's chains. Chains never mix clocks. SDFH has only
# QN, so each chain inverts from stage to stage.

# Follows a net up through clock gates, buffers and inverters to a port.
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# SYNCHRONIZERS
# Returns the first-stage flops of the wsf_sync instances that synthesis
# listed, as a dict from instance name to wrapper path. Flattening keeps the
# wrapper's path in a first stage's name (u_reg_port.u_ack_sync.stage1$_SDFF_PN0_).
# The database escapes the brackets of generate and bit indices, so they are
# compared unescaped. A listed wrapper without a first stage is an error,
# since a renamed register would otherwise drop out of the check unseen.
proc synchronizer_first_stages {synchronizer_list} {
  set channel [open $synchronizer_list]
  set wrappers {}
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} {
      lappend wrappers [string trim $line]
    }
  }
  close $channel

  set first_stages [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach wrapper $wrappers {
      set stage "$wrapper.stage1"
      set rest [string range $inst_name [string length $stage] end]
      if {[string first $stage $inst_name] == 0 && [regexp {^(\$|\[|$)} $rest]} {
        dict set first_stages [$inst getName] $wrapper
      }
    }
  }
  set matched [dict values $first_stages]
  foreach wrapper $wrappers {
    if {$wrapper ni $matched} {
      error "synchronizer $wrapper has no scan flop named $wrapper.stage1"
    }
  }
  puts "synchronizer first stages: [dict size $first_stages] in [llength $wrappers] wrappers"
  return $first_stages
}

# domains: a list of {clock_port {chain indices}}. synchronizer_list: the
# file that synthesis writes with the path of every wsf_sync instance.
proc stitch_scan_chains {domains synchronizer_list} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column_width [expr {10 * $dbu}]

  # Flops by clock
  array set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match SDFH* $name]} {
      set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
      lappend flops($clock) $inst
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
      error "register [$inst getName] is $name, which has no scan input"
    }
  }
  set first_stages [synchronizer_first_stages $synchronizer_list]

  set known {}
  foreach domain $domains {
    lappend known [lindex $domain 0]
  }
  foreach clock [array names flops] {
    if {$clock ni $known} {
      error "[llength $flops($clock)] scan flops on clock '$clock', which has no chain"
    }
  }

  set tie_nets {}
  foreach domain $domains {
    lassign $domain clock chains
    if {![info exists flops($clock)]} {
      error "no scan flops on $clock"
    }

    # Order along columns
    set keyed {}
    foreach inst $flops($clock) {
      lassign [$inst getLocation] x y
      set column [expr {$x / $column_width}]
      set along [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $column $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 $keyed] {
      lappend ordered $entry
    }
    set order {}
    foreach entry [lsort -integer -index 0 $ordered] {
      lappend order [lindex $entry 2]
    }

    # Cut into chains
    set count [llength $chains]
    set total [llength $order]
    set index 0
    foreach chain $chains {
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]
      set members [lrange $order $first $last]

      # A chain must not end on a synchronizer's first stage.
      for {set tail [expr {[llength $members] - 1}]} {$tail >= 0} {incr tail -1} {
        if {![dict exists $first_stages [[lindex $members $tail] getName]]} {
          break
        }
      }
      if {$tail < 0} {
        error "chain $chain holds synchronizer first stages only"
      }
      set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

      # Connect
      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan ports of chain $chain are missing"
      }
      set previous [$scan_in getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
        $scan_in connect $previous
      }
      foreach inst $members {
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne "NULL"} {
          dict set tie_nets [$old getName] 1
        }
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
          $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        }
        set previous [$qn getNet]
      }
      set old [$scan_out getNet]
      if {$old ne "NULL"} {
        dict set tie_nets [$old getName] 1
        $scan_out disconnect
      }
      $scan_out connect $previous
      puts [format "scan chain %d on %s: %d flops" $chain $clock [llength $members]]
      incr index
    }
  }

  # Tie cells and nets left without a load
  foreach name [dict keys $tie_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$loads == 0} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# CHAIN ORDER BY CLOCK TREE
# Once the clock tree is built, each chain is stitched again with the same
# flops in the tree's depth-first order: the flops of one leaf net together,
# the leaf nets of one parent together, and so on up to the root, with the
# nearest flop or subtree taken next at each level. Consecutive flops then
# share most of their clock path, so on-chip variation leaves a shift hop
# little skew and it holds without a delay cell. In location order most
# hops crossed between distant branches, and hold repair gave 3,021 of them
# a buffer. The port buffers at both ends are kept, and buffers left without
# a load are removed.

# The clock cells from the root down to a flop.
proc scan_clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set path [linsert $path 0 [$cell getName]]
    set input "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

# Flops of a subtree in depth-first order, nearest item first. Returns the
# order and the last position.
# In the arrival order, a node with subtrees takes its items latest first,
# by the fast corner's early clock arrival (a subtree's mean). A hop from one
# item to the next then launches from the later clock into the earlier one,
# which adds to its hold slack. Flops of a leaf net stay nearest first.
proc scan_tree_order {node x y} {
  upvar #0 scan_tree_children children scan_tree_flops flops scan_tree_centre centre
  upvar #0 scan_tree_arrival arrival scan_tree_sibling_order sibling_order
  set items {}
  foreach inst $flops($node) {
    lassign [$inst getLocation] item_x item_y
    lappend items [list flop $inst $item_x $item_y]
  }
  foreach child $children($node) {
    lappend items [list tree $child {*}$centre($child)]
  }
  set nearest 1
  if {$sibling_order eq "arrival" && [llength $children($node)] > 0} {
    set keyed {}
    foreach item $items {
      lassign $item kind object
      if {$kind eq "flop"} {
        lappend keyed [list [scan_flop_arrival $object] $item]
      } else {
        lappend keyed [list $arrival($object) $item]
      }
    }
    set items {}
    foreach entry [lsort -real -decreasing -index 0 $keyed] {
      lappend items [lindex $entry 1]
    }
    set nearest 0
  }
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      if {!$nearest} {
        break
      }
      set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind object item_x item_y
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      set x $item_x
      set y $item_y
    } else {
      lassign [scan_tree_order $object $x $y] sub_order x y
      lappend order {*}$sub_order
    }
  }
  return [list $order $x $y]
}

proc scan_flop_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
}

# Sum of flop positions and their count in a subtree, and in the arrival
# order the mean clock arrival of its flops.
proc scan_tree_sums {node} {
  upvar #0 scan_tree_children children scan_tree_flops flops scan_tree_centre centre
  upvar #0 scan_tree_arrival arrival scan_tree_sibling_order sibling_order
  set sum_x 0.0
  set sum_y 0.0
  set sum_arrival 0.0
  set count 0
  foreach inst $flops($node) {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {$sibling_order eq "arrival"} {
      set sum_arrival [expr {$sum_arrival + [scan_flop_arrival $inst]}]
    }
    incr count
  }
  foreach child $children($node) {
    lassign [scan_tree_sums $child] child_x child_y child_count child_arrival
    set sum_x [expr {$sum_x + $child_x}]
    set sum_y [expr {$sum_y + $child_y}]
    set sum_arrival [expr {$sum_arrival + $child_arrival}]
    incr count $child_count
  }
  set centre($node) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set arrival($node) [expr {$sum_arrival / $count}]
  return [list $sum_x $sum_y $count $sum_arrival]
}

proc scan_si_loads {net} {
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
        lappend found {*}[scan_si_loads $output]
      }
    }
  }
  return $found
}

# The load on net that leads to the port, directly or through buffers.
proc scan_port_entry {net port} {
  foreach bterm [$net getBTerms] {
    if {$bterm eq $port} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [scan_port_entry $output $port] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

# The end of a chain's path to its scan_out port that moves to the new
# last flop: the port itself, or the input of the buffer nearest the old
# last flop whose path on to the port drives nothing else. A buffer that
# also drives functional logic stays where it is, since moving it would hand
# that logic to another flop (on the third routed top, chain 18's tail buffer
# also fed the register block's write data, and moving it failed sign-off's
# equivalence and crossing checks).
proc scan_port_tail {port} {
  set tail $port
  set net [$port getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set others [expr {[llength [$net getBTerms]] - ($tail eq $port ? 1 : 0)}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $tail} {
        incr others
      }
    }
    if {$others > 0} {
      return $tail
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "the path to [$port getName] has no driver on [$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $tail
    }
    set tail [$inst findITerm A]
    set net [$tail getNet]
  }
  error "the path to [$port getName] does not end"
}

# For every input pin of a cell other than a buffer, except the scan inputs,
# and for every output port except scan_out: the cell or port that drives
# it, seen through buffers.
proc functional_sources {} {
  set sources [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      if {[[$iterm getNet] getSigType] ni {SIGNAL}} {
        continue
      }
      dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" [net_source [$iterm getNet]]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      dict set sources [$bterm getName] [net_source [$bterm getNet]]
    }
  }
  return $sources
}

proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "loop at [$net getName]"
}

# sibling_order: nearest, or arrival (see scan_tree_order).
proc order_scan_chains_by_clock {chains synchronizer_list {sibling_order nearest}} {
  set block [ord::get_db_block]
  set ::scan_tree_sibling_order $sibling_order
  set first_stages [synchronizer_first_stages $synchronizer_list]
  set sources_before [functional_sources]
  set touched {}
  foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    # Present order
    set head_net ""
    set members {}
    set net [$scan_in getNet]
    while {1} {
      set loads [scan_si_loads $net]
      if {[llength $loads] == 0} {
        break
      }
      if {[llength $loads] > 1} {
        error "chain $chain: [$net getName] reaches [llength $loads] scan inputs"
      }
      set si [lindex $loads 0]
      if {$head_net eq ""} {
        set head_net [$si getNet]
      }
      lappend members [$si getInst]
      set net [[[$si getInst] findITerm QN] getNet]
      if {[llength $members] > 100000} {
        error "chain $chain does not end"
      }
    }
    if {[scan_port_entry $net $scan_out] eq ""} {
      error "chain $chain: the last flop [[lindex $members end] getName] does not reach scan_out\[$chain\]"
    }
    set tail [scan_port_tail $scan_out]

    # New order
    global scan_tree_children scan_tree_flops scan_tree_centre scan_tree_arrival
    array unset scan_tree_children
    array unset scan_tree_flops
    array unset scan_tree_centre
    array unset scan_tree_arrival
    set scan_tree_children(root) {}
    set scan_tree_flops(root) {}
    foreach inst $members {
      set parent root
      foreach cell [scan_clock_path $inst] {
        if {![info exists scan_tree_children($cell)]} {
          set scan_tree_children($cell) {}
          set scan_tree_flops($cell) {}
          lappend scan_tree_children($parent) $cell
        }
        set parent $cell
      }
      lappend scan_tree_flops($parent) $inst
    }
    scan_tree_sums root
    set start_box [[lindex [$scan_in getBPins] 0] getBBox]
    set order [lindex [scan_tree_order root [$start_box xMin] [$start_box yMin]] 0]
    if {[llength $order] != [llength $members]} {
      error "chain $chain: the tree order holds [llength $order] of [llength $members] flops"
    }
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![dict exists $first_stages [[lindex $order $last] getName]]} {
        break
      }
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # Stitch
    set previous $head_net
    foreach inst $order {
      set si [$inst findITerm SI]
      lappend touched [[$si getNet] getName]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous
    puts [format "scan chain %d reordered: %d flops" $chain [llength $order]]
  }

  # Buffers without a load
  set removed 0
  set pending $touched
  while {[llength $pending] > 0} {
    set next {}
    foreach name [lsort -unique $pending] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm isOutputSignal]} {
          lappend next [[[$inst findITerm A] getNet] getName]
          odb::dbInst_destroy $inst
          incr removed
        }
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    set pending $next
  }
  puts "scan chains reordered, $removed buffers without a load removed"

  # Every functional input must still see the flop or gate that drove it.
  set sources_after [functional_sources]
  set changed 0
  dict for {pin source} $sources_before {
    if {![dict exists $sources_after $pin] || [dict get $sources_after $pin] ne $source} {
      if {$changed < 10} {
        set now [expr {[dict exists $sources_after $pin] ? [dict get $sources_after $pin] : "nothing"}]
        puts "scan reorder changed the source of $pin from $source to $now"
      }
      incr changed
    }
  }
  if {$changed > 0 || [dict size $sources_after] != [dict size $sources_before]} {
    error "the scan reorder changed the function: $changed functional inputs have another source"
  }
  puts "scan reorder: [dict size $sources_after] functional inputs keep their sources"
}
