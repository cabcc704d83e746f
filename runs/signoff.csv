name,figure,value
dione_lp,bench_flit_rate_pct,58.8
dione_lp,cell_area_um2,8551.51
dione_lp,core_area_um2,93312.1
dione_lp,die_area_um2,95579.1
dione_lp,excepted_endpoints,300
dione_lp,exceptions,20
dione_lp,hold_slack_ns,0.006076
dione_lp,max_delays_ns,7.221
dione_lp,period_ns,0.941
dione_lp,power_mw,209.372
dione_lp,setup_slack_ns,0.009626
dione_lp,synth_cells,33961
dione_lp,timed_endpoints,56558
dione_lp,wire_length_um,545274
dione_lp_eco,bench_flit_rate_pct,58.8
dione_lp_eco,cell_area_um2,8691.71
dione_lp_eco,core_area_um2,93312.1
dione_lp_eco,die_area_um2,95579.1
dione_lp_eco,excepted_endpoints,300
dione_lp_eco,exceptions,20
dione_lp_eco,hold_slack_ns,0.006162
dione_lp_eco,max_delays_ns,7.221
dione_lp_eco,period_ns,0.941
dione_lp_eco,power_mw,209.27
dione_lp_eco,setup_slack_ns,0.026087
dione_lp_eco,synth_cells,33969
dione_lp_eco,timed_endpoints,56510
dione_lp_eco,wire_length_um,534857
lp_port,bench_flit_rate_pct,58.8
lp_port,cell_area_um2,8377.13
lp_port,core_area_um2,14518.2
lp_port,die_area_um2,14925
lp_port,excepted_endpoints,1408
lp_port,exceptions,32
lp_port,hold_slack_ns,0.008122
lp_port,max_delays_ns,7.221
lp_port,period_ns,0.941
lp_port,power_mw,26.7006
lp_port,setup_slack_ns,0.024124
lp_port,synth_cells,40295
lp_port,timed_endpoints,54718
lp_port,wire_length_um,288294
lp_port_eco,bench_flit_rate_pct,58.8
lp_port_eco,cell_area_um2,8438.22
lp_port_eco,core_area_um2,14518.2
lp_port_eco,die_area_um2,14925
lp_port_eco,excepted_endpoints,1408
lp_port_eco,exceptions,32
lp_port_eco,hold_slack_ns,0.007901
lp_port_eco,max_delays_ns,7.221
lp_port_eco,period_ns,0.941
lp_port_eco,power_mw,26.6591
lp_port_eco,setup_slack_ns,0.014163
lp_port_eco,synth_cells,40116
lp_port_eco,timed_endpoints,54726
lp_port_eco,wire_length_um,280412
