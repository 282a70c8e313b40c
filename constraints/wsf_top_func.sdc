# SPEED GRADE
# The period and the crossing bound are those of the grade that WSF_GRADE names (grades.tcl beside this file).
source [file join [file dirname [file normalize [info script]]] grades.tcl]

# CLOCKS
create_clock -name core_clk -period [wsf_grade period_ps] [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The recall queue macros have only a typical view, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# TEST CONTROLS
# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their functional enables in functional operation
set_case_analysis 0 [get_ports test_mode]

# CORE_CLK INTERFACES
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Reset
set_input_delay {*}$outside -max 410 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Mesh requests
set_input_delay {*}$outside -max 410 [get_ports -filter "direction == input" mesh_req_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" mesh_req_*]
set_output_delay {*}$outside -max 410 [get_ports mesh_req_ready]
set_output_delay {*}$outside -min 0 [get_ports mesh_req_ready]

# Recall snoops
set_output_delay {*}$outside -max 410 [get_ports -filter "direction == output" snp_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" snp_*]
set_input_delay {*}$outside -max 410 [get_ports snp_credit]
set_input_delay {*}$outside -min 0 [get_ports snp_credit]

# Recall acknowledges
set_input_delay {*}$outside -max 410 [get_ports rcl_ack_*]
set_input_delay {*}$outside -min 0 [get_ports rcl_ack_*]

# LLC responses
set_output_delay {*}$outside -max 365 [get_ports llc_rsp_*]
set_output_delay {*}$outside -min 0 [get_ports llc_rsp_*]

# Scan chains 0 to 17
# Their paths reach the SI pins even with scan_en low. The tester drives them from flip-flops beside the pins and
# they carry nothing in functional operation, so they get 200 ps rather than the mesh ports' 410 ps.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 200 [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max 200 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]

# REG_CLK INTERFACES
set outside [at_mean_arrival reg_clk]

# Reset
set_input_delay {*}$outside -max 5000 [get_ports reg_rst_n]
set_input_delay {*}$outside -min 0 [get_ports reg_rst_n]

# Register port request and acknowledge
set_input_delay {*}$outside -max 5000 [get_ports reg_req]
set_input_delay {*}$outside -min 0 [get_ports reg_req]
set_output_delay {*}$outside -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Register port access fields
set_input_delay {*}$outside -max 5000 [get_ports {reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {reg_write reg_addr* reg_wdata*}]

# Scan chain 18
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[18]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[18]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[18]}]

# CLOCK DOMAIN CROSSINGS
# The request crosses to core_clk by a two-flop synchronizer. The reg_clk copies of write, address and write data
# are loaded with the request and held until its acknowledge, and the core side takes them once, as the
# synchronized request rises, so only a bound of one core period is kept.
set_max_delay [wsf_grade crossing_ps] -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The acknowledge crosses back by a two-flop synchronizer and the read data is held until it arrives.
set_max_delay [wsf_grade crossing_ps] -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so the synchronizers have no hold relation to check.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so the synchronizers have no hold relation to check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
