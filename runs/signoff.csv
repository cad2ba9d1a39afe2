name,figure,value
xpic,bench_steady_from_ns,17799.7
xpic,bench_steady_to_ns,222267
xpic,bench_symbol_rate_mbaud,26.042
xpic,cell_area_um2,486523
xpic,core_area_um2,2.62232e+06
xpic,die_area_um2,2.71612e+06
xpic,excepted_endpoints,5322
xpic,exceptions,12
xpic,hold_slack_ns,0.08515
xpic,max_delays_ns,87.8
xpic,period_ns,12.8
xpic,power_mw,87.0222
xpic,setup_slack_ns,0.690818
xpic,synth_cells,39269
xpic,timed_endpoints,28161
xpic,wire_length_um,2.2005e+06
xpic_eco1,bench_steady_from_ns,17799.7
xpic_eco1,bench_steady_to_ns,222267
xpic_eco1,bench_symbol_rate_mbaud,26.042
xpic_eco1,cell_area_um2,494906
xpic_eco1,core_area_um2,2.62232e+06
xpic_eco1,die_area_um2,2.71612e+06
xpic_eco1,excepted_endpoints,5430
xpic_eco1,exceptions,12
xpic_eco1,hold_slack_ns,0.085163
xpic_eco1,max_delays_ns,87.8
xpic_eco1,period_ns,12.8
xpic_eco1,power_mw,87.4677
xpic_eco1,setup_slack_ns,0.381085
xpic_eco1,synth_cells,39929
xpic_eco1,timed_endpoints,28485
xpic_eco1,wire_length_um,2.32002e+06
xpic_eco2,bench_steady_from_ns,17799.7
xpic_eco2,bench_steady_to_ns,222267
xpic_eco2,bench_symbol_rate_mbaud,26.042
xpic_eco2,cell_area_um2,498604
xpic_eco2,core_area_um2,2.62232e+06
xpic_eco2,die_area_um2,2.71612e+06
xpic_eco2,excepted_endpoints,5448
xpic_eco2,exceptions,12
xpic_eco2,hold_slack_ns,0.085162
xpic_eco2,max_delays_ns,87.8
xpic_eco2,period_ns,12.8
xpic_eco2,power_mw,87.5427
xpic_eco2,setup_slack_ns,0.367875
xpic_eco2,synth_cells,39754
xpic_eco2,timed_endpoints,28515
xpic_eco2,wire_length_um,2.34334e+06
xpic_final,bench_steady_from_ns,17799.7
xpic_final,bench_steady_to_ns,222267
xpic_final,bench_symbol_rate_mbaud,26.042
xpic_final,cell_area_um2,526261
xpic_final,core_area_um2,2.62232e+06
xpic_final,die_area_um2,2.71612e+06
xpic_final,excepted_endpoints,5860
xpic_final,exceptions,12
xpic_final,hold_slack_ns,0.076817
xpic_final,max_delays_ns,87.8
xpic_final,period_ns,12.8
xpic_final,power_mw,87.0512
xpic_final,setup_slack_ns,0.682892
xpic_final,synth_cells,42466
xpic_final,timed_endpoints,31230
xpic_final,wire_length_um,2.34979e+06
xpic_final_eco1,bench_steady_from_ns,17799.7
xpic_final_eco1,bench_steady_to_ns,222267
xpic_final_eco1,bench_symbol_rate_mbaud,26.042
xpic_final_eco1,cell_area_um2,534112
xpic_final_eco1,core_area_um2,2.62232e+06
xpic_final_eco1,die_area_um2,2.71612e+06
xpic_final_eco1,excepted_endpoints,5968
xpic_final_eco1,exceptions,12
xpic_final_eco1,hold_slack_ns,0.073561
xpic_final_eco1,max_delays_ns,87.8
xpic_final_eco1,period_ns,12.8
xpic_final_eco1,power_mw,87.4728
xpic_final_eco1,setup_slack_ns,0.425086
xpic_final_eco1,synth_cells,43058
xpic_final_eco1,timed_endpoints,31554
xpic_final_eco1,wire_length_um,2.44799e+06
xpic_final_eco2,bench_steady_from_ns,17799.7
xpic_final_eco2,bench_steady_to_ns,222267
xpic_final_eco2,bench_symbol_rate_mbaud,26.042
xpic_final_eco2,cell_area_um2,537818
xpic_final_eco2,core_area_um2,2.62232e+06
xpic_final_eco2,die_area_um2,2.71612e+06
xpic_final_eco2,excepted_endpoints,5986
xpic_final_eco2,exceptions,12
xpic_final_eco2,hold_slack_ns,0.071169
xpic_final_eco2,max_delays_ns,87.8
xpic_final_eco2,period_ns,12.8
xpic_final_eco2,power_mw,87.5491
xpic_final_eco2,setup_slack_ns,-1.59193
xpic_final_eco2,synth_cells,42982
xpic_final_eco2,timed_endpoints,31584
xpic_final_eco2,wire_length_um,2.47676e+06
xpic_final_lp,bench_steady_from_ns,17799.7
xpic_final_lp,bench_steady_to_ns,222267
xpic_final_lp,bench_symbol_rate_mbaud,26.042
xpic_final_lp,cell_area_um2,537689
xpic_final_lp,core_area_um2,2.62232e+06
xpic_final_lp,die_area_um2,2.71612e+06
xpic_final_lp,excepted_endpoints,5988
xpic_final_lp,exceptions,12
xpic_final_lp,hold_slack_ns,0.092808
xpic_final_lp,max_delays_ns,87.8
xpic_final_lp,period_ns,12.8
xpic_final_lp,power_mw,79.8546
xpic_final_lp,setup_slack_ns,0.758571
xpic_final_lp,synth_cells,43740
xpic_final_lp,timed_endpoints,31607
xpic_final_lp,wire_length_um,2.42532e+06
xpic_final_spare,bench_steady_from_ns,17799.7
xpic_final_spare,bench_steady_to_ns,222267
xpic_final_spare,bench_symbol_rate_mbaud,26.042
xpic_final_spare,cell_area_um2,537818
xpic_final_spare,core_area_um2,2.62232e+06
xpic_final_spare,die_area_um2,2.71612e+06
xpic_final_spare,excepted_endpoints,5968
xpic_final_spare,exceptions,12
xpic_final_spare,hold_slack_ns,0.073629
xpic_final_spare,max_delays_ns,87.8
xpic_final_spare,period_ns,12.8
xpic_final_spare,power_mw,87.4862
xpic_final_spare,setup_slack_ns,0.416373
xpic_final_spare,synth_cells,43058
xpic_final_spare,timed_endpoints,31554
xpic_final_spare,wire_length_um,2.4539e+06
xpic_spare,bench_steady_from_ns,17799.7
xpic_spare,bench_steady_to_ns,222267
xpic_spare,bench_symbol_rate_mbaud,26.042
xpic_spare,cell_area_um2,498604
xpic_spare,core_area_um2,2.62232e+06
xpic_spare,die_area_um2,2.71612e+06
xpic_spare,excepted_endpoints,5430
xpic_spare,exceptions,12
xpic_spare,hold_slack_ns,0.085163
xpic_spare,max_delays_ns,87.8
xpic_spare,period_ns,12.8
xpic_spare,power_mw,87.477
xpic_spare,setup_slack_ns,0.381103
xpic_spare,synth_cells,39929
xpic_spare,timed_endpoints,28485
xpic_spare,wire_length_um,2.32444e+06
