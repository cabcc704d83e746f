source constraints/lp_port.func.sdc

# A port that the partition does not have.
set_false_path -hold -from [get_ports rx_reset_n]
