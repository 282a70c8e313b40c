# PATHS
set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set library_dir [file join $project_root build lib]
if {[info exists ::env(WSF_BUILD)]} {
  set build_root [file normalize $::env(WSF_BUILD)]
} else {
  set build_root [file join $project_root build]
}

# The speed grade's numbers (WSF_GRADE from make)
source [file join $project_root constraints grades.tcl]

set macro_masters {fakeram_256x128 fakeregfile_128x64}
array set corner_tag {slow SS typical TT fast FF}

# PHYSICAL VIEWS
proc read_physical_views {} {
  global platform_dir library_dir macro_masters
  read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
  set cell_lefs [lsort [glob -nocomplain -directory $library_dir asap7sc7p5t_28_*.lef]]
  if {[llength $cell_lefs] != 3} {
    error "expected the three restricted cell LEFs in $library_dir, found [llength $cell_lefs]"
  }
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef [file join $platform_dir lef $macro.lef]
  }
}

# TIMING VIEWS
# The standard cells are read first, so that the session keeps their units
# (ps, fF) when the macros' nanosecond views follow.
proc read_timing_views {corners {extra_views {}}} {
  global platform_dir library_dir macro_masters corner_tag
  define_corners {*}$corners
  foreach corner $corners {
    set views [lsort [glob -nocomplain -directory $library_dir "asap7sc7p5t_*_$corner_tag($corner)_nldm_*.lib"]]
    if {[llength $views] != 15} {
      error "expected 15 restricted Liberty files for corner $corner in $library_dir, found [llength $views]"
    }
    foreach view $views {
      read_liberty -corner $corner $view
    }

    # The kit's macros have a typical view only, which every corner reads.
    # The SDC derates them.
    foreach macro $macro_masters {
      read_liberty -corner $corner [file join $platform_dir lib NLDM $macro.lib]
    }

    foreach {name view} $extra_views {
      set file [string map [list CORNER $corner] $view]
      if {![file exists $file]} {
        error "timing view of $name for corner $corner is missing: $file"
      }
      read_liberty -corner $corner $file
    }
  }
}

# CELLS THE FLOW MUST NOT ADD
# DFFHQx4 and the other plain flip-flops have no scan twin. Fractional drives
# stay barred as in the platform, except the HB delay cells, which hold
# repair needs in front of the arrays' 50 ps hold time. Scan flip-flops and
# clock gates stay LVT when repair resizes them: an SLVT flip-flop cannot be
# slowed back for the scan shift hops' hold, and placement repair had sized
# 54 of the bank's flip-flops up to the R flavour.
proc set_flow_dont_use {} {
  set_dont_use [get_lib_cells {*/DFF* */DHL* */DLL* */*x1p*_ASAP7* */*xp*_ASAP7*}]
  set_dont_use [get_lib_cells {*/SDF*_ASAP7_75t_R */SDF*_ASAP7_75t_SL */ICG*_ASAP7_75t_R */ICG*_ASAP7_75t_SL}]
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}
