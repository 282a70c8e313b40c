yosys -import

# SETTINGS
set level $::env(WSF_LEVEL)
set out_dir $::env(WSF_OUT)
set lib_dir $::env(WSF_LIB_DIR)
set kit $::env(WSF_KIT)
file mkdir $out_dir

# LIBRARIES
# Every flavour is read so that cells named in the RTL resolve, but ABC maps only to the flavours in WSF_SYNTH_VT.
set cell_groups {AO 211120 OA 211120 INVBUF 220122 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
  read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach {group date} $cell_groups {
    read_liberty -lib $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib
  }
}
set macro_libs [list $kit/lib/NLDM/fakeram_256x128.lib $kit/lib/NLDM/fakeregfile_128x64.lib]
foreach lib $macro_libs {
  read_liberty -lib $lib
}

set map_libs {}
foreach vt $::env(WSF_SYNTH_VT) {
  foreach {group date} $cell_groups {
    lappend map_libs -liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set dont_use {}
foreach pattern $::env(WSF_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# READ
set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --top $level]
foreach parameter $::env(WSF_PARAMS) {
  lappend slang_args -G $parameter
}
foreach module [concat fakeram_256x128 fakeregfile_128x64 $::env(WSF_BLACKBOXES)] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(WSF_RTL)
setattr -unset init
hierarchy -check -top $level
proc count {pattern} {
  return [lindex [tee -q -s result.string select -count $::level/$pattern] 0]
}
foreach port {scan_en test_mode} {
  if {[count w:$port] != 1} {
    error "$level has no $port port"
  }
}

# GENERIC SYNTHESIS
synth -top $level -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Undriven nets, several drivers or a loop stop here, before constants fill the undriven nets.
check -assert

# FLIP-FLOPS
# Flip-flops take the names of the registers that they hold, so that equivalence can pair them.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# LOGIC
# The target leaves the core period less uncertainty (27 ps) and the SDFHx1 clock-to-output and setup at the slow
# corner (104 ps), scaled by 0.8 to cover the 5% late derate and the wires and buffers that placement adds.
set period_ps $::env(WSF_CORE_PERIOD_PS)
set target_ps [expr {round(($period_ps - 27 - 104) * 0.80)}]
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
setundef -zero
tee -o $out_dir/abc.log abc {*}$map_libs {*}$dont_use -D $target_ps -constr $out_dir/abc.constr \
  -script $::env(FLOW_HOME)/scripts/abc_speed.script
opt_clean

# SCAN FLIP-FLOPS
# The kit has no scan twin of a flip-flop with Q, so every flip-flop is a DFFHQN and becomes the SDFH of its size.
# Scan enable goes to scan_en and scan input is held low until the chains are stitched.
yosys cd $level
foreach size {1 2 3} {
  chtype -map DFFHQNx${size}_ASAP7_75t_L SDFHx${size}_ASAP7_75t_L
}
foreach flop [tee -q -s result.string select -list t:SDFH*] {
  set name [string range $flop [expr {[string length $level] + 1}] end]
  connect -port $name SE scan_en
  connect -port $name SI 1'b0
}
yosys cd

# TIES AND BUFFERS
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Any flip-flop or latch left beside the scan flip-flops breaks full scan.
set stray [expr {[count t:DFF*] + [count t:DHL*] + [count t:DLL*] + [count t:SDFL*] + [count t:\$_*]}]
if {$stray != 0} {
  error "$stray sequential or unmapped cells are not scan flip-flops"
}

# REPORTS
set total [count t:*]
set macros [expr {[count t:fakeram*] + [count t:fakeregfile*] + [count t:wsf_*]}]
set cells [expr {$total - $macros}]
set slvt [count t:*_ASAP7_75t_SL]
set abc_log [open $out_dir/abc.log]
set abc_delay [lindex [regexp -all -inline {Delay = +([0-9.]+) ps} [read $abc_log]] end]
close $abc_log
set lines [list \
  "level            $level" \
  "parameters       $::env(WSF_PARAMS)" \
  "abc target       $target_ps ps" \
  "abc delay        $abc_delay ps" \
  "cells            $total" \
  "standard cells   $cells" \
  "macros, blocks   $macros" \
  "flip-flops       [count t:SDFH*]" \
  "clock gates      [count t:ICG*]" \
  "ties             [count t:TIE*]" \
  "buffers          [count t:BUF*]" \
  "inverters        [count t:INV*]" \
  "LVT              [count t:*_ASAP7_75t_L]" \
  "RVT              [count t:*_ASAP7_75t_R]" \
  "SLVT             $slvt" \
  [format "SLVT share       %.1f%%" [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]]
set report [open $out_dir/synth_cells.rpt w]
puts $report [join $lines "\n"]
close $report
log [join $lines "\n"]

set stat_libs {}
foreach lib [concat [glob $lib_dir/*_SS_*.lib] $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -a $out_dir/synth_cells.rpt stat {*}$stat_libs

# The specification caps SLVT at 28% of the instances of a level, and synthesis must leave room for repair.
if {$cells && 100.0 * $slvt / $cells > 28.0} {
  error "SLVT share above 28%"
}

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# SYNCHRONIZERS
# The flat read keeps no hierarchy, so the RTL is read again with its instances kept, only to list the paths of the
# wsf_sync instances for the scan stitcher. This runs after the netlist is written because an earlier second read
# shifts the internal names, and with them the result of ABC. Slang names each kept module wsf_sync$<path>.
delete =$level
foreach module $::env(WSF_BLACKBOXES) {
  delete =$module
}
read_slang {*}$slang_args --keep-hierarchy {*}$::env(WSF_RTL)
hierarchy -top $level
flatten
set synchronizers [open $out_dir/synchronizers.txt w]
foreach scope [tee -q -s result.string select -list =$level/a:module=wsf_sync =$level/a:module=wsf_sync\$* %u] {
  puts $synchronizers [string range $scope [expr {[string length $level] + 1}] end]
}
close $synchronizers
