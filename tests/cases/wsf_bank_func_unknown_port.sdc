source constraints/wsf_bank_func.sdc
set_input_delay -clock core_clk 100 [get_ports req_priority]
