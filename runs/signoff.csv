name,figure,value
geode_rxbb,bench_hi_symbol_cycles,8429
geode_rxbb,bench_lo_symbol_cycles,4382
geode_rxbb,bench_loop_cycles,2428
geode_rxbb,bench_mac_clk_shortest_pulse_ns,4.166
geode_rxbb,cell_area_um2,1.62495e+06
geode_rxbb,core_area_um2,4.12507e+06
geode_rxbb,die_area_um2,4.40161e+06
geode_rxbb,excepted_endpoints,1293
geode_rxbb,exceptions,48
geode_rxbb,hold_slack_ns,0.031641
geode_rxbb,max_delays_ns,24.999
geode_rxbb,period_ns,8.333
geode_rxbb,power_mw,26.9287
geode_rxbb,setup_slack_ns,0.074763
geode_rxbb,synth_cells,152823
geode_rxbb,timed_endpoints,73933
geode_rxbb,wire_length_um,4.99478e+06
