source constraints/dwb_func.sdc
set_load 4 [get_ports {dsc_ready_out}]
