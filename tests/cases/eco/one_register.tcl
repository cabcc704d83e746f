eco_net eco_net_1
eco_net eco_net_2
eco_net eco_net_3
eco_cell eco_cell_1 NAND2x1_ASAP7_75t_R
eco_cell eco_cell_2 INVx1_ASAP7_75t_R
eco_cell eco_cell_3 AND3x1_ASAP7_75t_R
eco_cell {u_tx_link.eco_case_flag[0]$_DFF_P_} DFFHQNx1_ASAP7_75t_R
eco_pin eco_cell_1 A _13268_
eco_pin eco_cell_1 B _13281_
eco_pin eco_cell_1 Y eco_net_1
eco_pin eco_cell_2 A eco_net_1
eco_pin eco_cell_2 Y eco_net_2
eco_pin {u_tx_link.eco_case_flag[0]$_DFF_P_} D eco_net_2
eco_pin eco_cell_3 A _29109_
eco_pin eco_cell_3 B _22466_
eco_pin eco_cell_3 C _29098_
eco_pin eco_cell_3 Y eco_net_3
eco_pin {u_tx_link.blocks_ok[0]$_SDFFE_PP0P_} D eco_net_3
eco_clock {u_tx_link.eco_case_flag[0]$_DFF_P_} CLK {u_tx_link.epoch$_DFFE_PP_}
eco_scan {u_tx_link.eco_case_flag[0]$_DFF_P_}
eco_drop _65294_
eco_rename {u_tx_link.epoch$_DFFE_PP_} {u_tx_link.epoch[0]$_DFFE_PP_}
