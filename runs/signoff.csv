name,figure,value
geode_rxbb,bench_hi_symbol_cycles,8427
geode_rxbb,bench_lo_symbol_cycles,4382
geode_rxbb,bench_loop_cycles,2427
geode_rxbb,bench_mac_clk_shortest_pulse_ns,4.166
geode_rxbb,cell_area_um2,1.58038e+06
geode_rxbb,core_area_um2,4.12507e+06
geode_rxbb,die_area_um2,4.40161e+06
geode_rxbb,excepted_endpoints,1301
geode_rxbb,exceptions,47
geode_rxbb,hold_slack_ns,-0.781324
geode_rxbb,max_delays_ns,64.999
geode_rxbb,period_ns,8.333
geode_rxbb,power_mw,32.9199
geode_rxbb,setup_slack_ns,-3.79434
geode_rxbb,synth_cells,146883
geode_rxbb,timed_endpoints,81512
geode_rxbb,wire_length_um,4.94022e+06
