# SPEED GRADE
# The period and the crossing bound are those of the grade that WSF_GRADE names (grades.tcl beside this file).
source [file join [file dirname [file normalize [info script]]] grades.tcl]

# CLOCKS
create_clock -name core_clk -period [wsf_grade period_ps] [get_ports core_clk]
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

# The array macros have only a typical view, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
# The bank's timing views are written with WSF_TIMING_MODEL set, because write_timing_model would add the clock
# driver's delay to every arc.
if {![info exists ::env(WSF_TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# TEST CONTROLS
# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their functional enables in functional operation
set_case_analysis 0 [get_ports test_mode]

# CORE_CLK INTERFACES
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Reset
set_input_delay {*}$outside -max 450 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Requests
set_input_delay {*}$outside -max 450 [get_ports -filter "direction == input" req_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" req_*]
set_output_delay {*}$outside -max 450 [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# Results
set_output_delay {*}$outside -max 450 [get_ports -filter "direction == output" res_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" res_*]
set_input_delay {*}$outside -max 450 [get_ports res_credit]
set_input_delay {*}$outside -min 0 [get_ports res_credit]

# Slot release
set_input_delay {*}$outside -max 450 [get_ports ack_*]
set_input_delay {*}$outside -min 0 [get_ports ack_*]

# Configuration, error log and initialization
set_input_delay {*}$outside -max 450 [get_ports -filter "direction == input" cfg_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" cfg_*]
set_output_delay {*}$outside -max 450 [get_ports {cfg_inject_done log_* init_done}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_inject_done log_* init_done}]

# Scan chains, whose input paths reach the scan flip-flops even with scan_en low
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
