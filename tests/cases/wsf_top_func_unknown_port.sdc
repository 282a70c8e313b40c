source constraints/wsf_top_func.sdc
set_input_delay -clock core_clk 100 [get_ports mesh_req_priority]
