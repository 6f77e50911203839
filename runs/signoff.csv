name,figure,value
dsb_bank,bench_idle_latency_close_chips_all_lanes_cycles,44
dsb_bank,bench_idle_latency_close_chips_cycles,38
dsb_bank,bench_idle_latency_cycles,44
dsb_bank,bench_idle_latency_spaced_chips_cycles,24
dsb_bank,bench_mbist_macros_passed,16
dsb_bank,bench_symbols_per_period,128
dsb_bank,cell_area_um2,633133
dsb_bank,core_area_um2,1.46274e+06
dsb_bank,die_area_um2,1.49371e+06
dsb_bank,excepted_endpoints,10
dsb_bank,exceptions,9
dsb_bank,hold_slack_ns,0.082783
dsb_bank,max_delays_ns,47.6294
dsb_bank,period_ns,7.6294
dsb_bank,power_mw,34.3986
dsb_bank,setup_slack_ns,0.020147
dsb_bank,synth_cells,28680
dsb_bank,timed_endpoints,47616
dsb_bank,wire_length_um,1.97571e+06
dsb_bank_eco,bench_idle_latency_cycles,27
dsb_bank_eco,bench_mbist_macros_passed,16
dsb_bank_eco,bench_symbols_per_period,128
dsb_bank_eco,cell_area_um2,622045
dsb_bank_eco,core_area_um2,1.46274e+06
dsb_bank_eco,die_area_um2,1.49371e+06
dsb_bank_eco,excepted_endpoints,10
dsb_bank_eco,exceptions,9
dsb_bank_eco,hold_slack_ns,0.074867
dsb_bank_eco,max_delays_ns,47.6294
dsb_bank_eco,period_ns,7.6294
dsb_bank_eco,power_mw,34.3642
dsb_bank_eco,setup_slack_ns,0.106319
dsb_bank_eco,synth_cells,27157
dsb_bank_eco,timed_endpoints,49051
dsb_bank_eco,wire_length_um,1.94547e+06
dsb_top,bench_idle_latency_close_chips_all_lanes_cycles,44
dsb_top,bench_idle_latency_close_chips_cycles,38
dsb_top,bench_idle_latency_cycles,44
dsb_top,bench_idle_latency_spaced_chips_cycles,24
dsb_top,bench_mbist_macros_passed,16
dsb_top,bench_symbols_per_period,128
dsb_top,cell_area_um2,253087
dsb_top,core_area_um2,6.49497e+06
dsb_top,die_area_um2,6.52722e+06
dsb_top,excepted_endpoints,574
dsb_top,exceptions,17
dsb_top,hold_slack_ns,0.0788
dsb_top,max_delays_ns,97.6294
dsb_top,period_ns,7.6294
dsb_top,power_mw,141.384
dsb_top,setup_slack_ns,0.776952
dsb_top,synth_cells,5734
dsb_top,timed_endpoints,20135
dsb_top,wire_length_um,1.03947e+06
dsb_top_eco,bench_idle_latency_cycles,27
dsb_top_eco,bench_mbist_macros_passed,16
dsb_top_eco,bench_symbols_per_period,128
dsb_top_eco,cell_area_um2,243797
dsb_top_eco,core_area_um2,6.49497e+06
dsb_top_eco,die_area_um2,6.52722e+06
dsb_top_eco,excepted_endpoints,702
dsb_top_eco,exceptions,15
dsb_top_eco,hold_slack_ns,0.084116
dsb_top_eco,max_delays_ns,97.6294
dsb_top_eco,period_ns,7.6294
dsb_top_eco,power_mw,141.314
dsb_top_eco,setup_slack_ns,0.484254
dsb_top_eco,synth_cells,5577
dsb_top_eco,timed_endpoints,19819
dsb_top_eco,wire_length_um,1.12717e+06
