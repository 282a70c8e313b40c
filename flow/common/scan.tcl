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

# domains: a list of {clock_port {chain indices}}. synchronizer_list: the
# file that synthesis writes with the path of every wsf_sync instance.
proc stitch_scan_chains {domains synchronizer_list} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column_width [expr {10 * $dbu}]

  # Synchronizer wrappers
  set channel [open $synchronizer_list]
  set wrappers {}
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} {
      lappend wrappers [string trim $line]
    }
  }
  close $channel

  # Flops by clock
  # Flattening keeps the wrapper's path in a first stage's name
  # (u_reg_port.u_ack_sync.stage1$_SDFF_PN0_). The database escapes the
  # brackets of generate and bit indices, so they are compared unescaped.
  array set flops {}
  set first_stages {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match SDFH* $name]} {
      set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
      lappend flops($clock) $inst
      set inst_name [string map {\\ {}} [$inst getName]]
      foreach wrapper $wrappers {
        set stage "$wrapper.stage1"
        set rest [string range $inst_name [string length $stage] end]
        if {[string first $stage $inst_name] == 0 && [regexp {^(\$|\[|$)} $rest]} {
          dict set first_stages [$inst getName] $wrapper
        }
      }
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
      error "register [$inst getName] is $name, which has no scan input"
    }
  }

  # A listed wrapper without a first stage stops the stitch, since a renamed
  # register would otherwise drop out of the check unseen.
  set matched [dict values $first_stages]
  foreach wrapper $wrappers {
    if {$wrapper ni $matched} {
      error "synchronizer $wrapper has no scan flop named $wrapper.stage1"
    }
  }
  puts "synchronizer first stages: [dict size $first_stages] in [llength $wrappers] wrappers"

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
