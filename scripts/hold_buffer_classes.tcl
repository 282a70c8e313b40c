# usage: HOLD_DB=build/wsf_bank/clock.odb [HOLD_BEFORE=build/wsf_bank/place.odb] \
#   openroad -no_init -no_splash -exit scripts/hold_buffer_classes.tcl
source [file join [file dirname [info script]] .. flow common library.tcl]
read_physical_views
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Hold buffers of the earlier stage are left out, so that a stage's own are
# counted alone.
set earlier {}
if {[info exists ::env(HOLD_BEFORE)] && $::env(HOLD_BEFORE) ne ""} {
  set before_db [odb::dbDatabase_create]
  odb::read_db $before_db $::env(HOLD_BEFORE)
  foreach inst [[[$before_db getChip] getBlock] getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict set earlier [$inst getName] 1
    }
  }
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# PROTECTED PINS
# The class of every pin that the buffer's output reaches through further
# buffers.
proc sink_classes {net depth} {
  set classes {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend classes "output port"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $inst] && $depth < 32} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend classes {*}[sink_classes $output [expr {$depth + 1}]]
      }
    } elseif {[string match SDFH* $master] && $pin eq "SI"} {
      lappend classes "scan SI"
    } elseif {[string match SDFH* $master] && $pin eq "D"} {
      lappend classes "register D"
    } elseif {[string match SDFH* $master]} {
      lappend classes "register $pin"
    } elseif {[string match fake* $master]} {
      lappend classes "array input"
    } elseif {[string match ICG* $master]} {
      lappend classes "clock gate $pin"
    } else {
      lappend classes "other logic"
    }
  }
  return [lsort -unique $classes]
}

# Whether the path into the buffer starts at an input port.
proc from_input_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name] || [dict exists $earlier $name]} {
    continue
  }
  set classes [sink_classes [[$inst findITerm Y] getNet] 0]
  if {[llength $classes] == 0} {
    set class "no load"
  } elseif {[llength $classes] > 1} {
    set class "mixed: [join $classes {, }]"
  } else {
    set class [lindex $classes 0]
  }
  if {$class eq "register D" && [from_input_port [[$inst findITerm A] getNet]]} {
    set class "register D, from an input port"
  }
  dict incr counts $class
  incr total
}

puts "hold buffers in $::env(HOLD_DB)[expr {[dict size $earlier] ? ", not in $::env(HOLD_BEFORE)" : ""}]: $total"
foreach class [lsort [dict keys $counts]] {
  puts [format "  %-40s %6d" $class [dict get $counts $class]]
}

# INSTANCES AND AREA
set instances 0
set physical 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  incr instances
  if {![$master isBlock]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "instances without fill, tap and decap cells: %d (%d of those left out); standard-cell area %.1f um2" \
  $instances $physical $area]
