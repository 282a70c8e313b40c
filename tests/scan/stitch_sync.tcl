set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set cases [file join $project_root tests cases]
set stitch_case $::env(STITCH_CASE)

# DESIGN
# Each case opens the netlist afresh, since stitching edits it.
set tech_lef [file join $::env(FLOW_HOME) platforms asap7 lef asap7_tech_1x_201209.lef]
set cell_lef [file join $project_root build lib asap7sc7p5t_28_L_1x_220121a.lef]
foreach file [list $tech_lef $cell_lef] {
  if {![file exists $file]} {
    puts "STITCH SYNC FAIL: missing $file"
    exit 2
  }
}
read_lef $tech_lef
read_lef $cell_lef
read_verilog [file join $cases scan_sync_netlist.v]
link_design scan_sync_case
source [file join $project_root flow common scan.tcl]

# PLACEMENT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open [file join $cases scan_sync_placement.txt]]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "STITCH SYNC FAIL: no instance $name"
    exit 2
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
close $channel

# CASES
# tail: the single core_clk chain would end on the two first stages, so
# data_b_reg must move to its end.
# only: the third core_clk chain holds the two first stages alone.
# lost: the list names a wrapper that the netlist does not hold.
switch $stitch_case {
  tail {
    set domains {{core_clk {0}} {reg_clk {3}}}
    set wrappers scan_sync_wrappers.txt
    set refusal ""
  }
  only {
    set domains {{core_clk {0 1 2}} {reg_clk {3}}}
    set wrappers scan_sync_wrappers.txt
    set refusal "chain 2 holds synchronizer first stages only"
  }
  lost {
    set domains {{core_clk {0}} {reg_clk {3}}}
    set wrappers scan_sync_wrappers_lost.txt
    set refusal "synchronizer u_lost_sync has no scan flop*"
  }
  default {
    puts "STITCH SYNC FAIL: unknown case $stitch_case"
    exit 2
  }
}
set failed [catch {stitch_scan_chains $domains [file join $cases $wrappers]} message]

if {$refusal ne ""} {
  if {!$failed} {
    puts "STITCH SYNC FAIL: $stitch_case: the stitcher accepted the chains"
    exit 1
  }
  if {![string match $refusal $message]} {
    puts "STITCH SYNC FAIL: $stitch_case: refused for another reason: $message"
    exit 1
  }
  puts "STITCH SYNC PASS: $stitch_case: refused with \"$message\""
  exit 0
}
if {$failed} {
  puts "STITCH SYNC FAIL: $stitch_case: $message"
  exit 1
}

# Chain 0 from scan_in to scan_out
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set members {}
while {[llength $members] < 16} {
  set next NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq "NULL"} {
    break
  }
  lappend members [$next getName]
  set net [[$next findITerm QN] getNet]
}
puts "chain 0: [join $members {, }]"
set last [lindex $members end]
if {[llength $members] != 6 || [$block findBTerm "scan_out\[0\]"] ni [$net getBTerms]} {
  puts "STITCH SYNC FAIL: $stitch_case: chain 0 does not run through six flops to scan_out\[0\]"
  exit 1
}
if {[string match *.stage1* $last]} {
  puts "STITCH SYNC FAIL: $stitch_case: chain 0 ends on $last"
  exit 1
}
puts "STITCH SYNC PASS: $stitch_case: chain 0 ends on $last"
