set_load 0.001 [get_ports q]
