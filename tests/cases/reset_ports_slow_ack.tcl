# a register acknowledge that drives a board trace far beyond its budget
set_load 50000 [get_ports reg_ack]
