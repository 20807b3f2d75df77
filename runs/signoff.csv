name,figure,value
llx_port,bench_cycles,5360
llx_port,bench_rx_rate_pct,100
llx_port,bench_tx_rate_pct,100
llx_port,cell_area_um2,40807.6
llx_port,core_area_um2,157845
llx_port,die_area_um2,159592
llx_port,hold_slack_ns,0.009504
llx_port,period_ns,0.7407
llx_port,power_mw,375.272
llx_port,setup_slack_ns,-0.011838
llx_port,synth_cells,197876
llx_port,wire_length_um,2.86415e+06
