name,figure,value
dsb_bank,bench_idle_latency_cycles,26
dsb_bank,bench_mbist_macros_passed,16
dsb_bank,bench_symbols_per_period,128
dsb_bank,cell_area_um2,616754
dsb_bank,core_area_um2,1.4617e+06
dsb_bank,die_area_um2,1.49266e+06
dsb_bank,excepted_endpoints,10
dsb_bank,exceptions,9
dsb_bank,hold_slack_ns,0.076781
dsb_bank,max_delays_ns,47.6294
dsb_bank,period_ns,7.6294
dsb_bank,power_mw,34.2965
dsb_bank,setup_slack_ns,0.151062
dsb_bank,synth_cells,26996
dsb_bank,timed_endpoints,49051
dsb_bank,wire_length_um,1.8825e+06
