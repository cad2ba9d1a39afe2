name,figure,value
xpic,bench_steady_from_ns,17799.7
xpic,bench_steady_to_ns,222267
xpic,bench_symbol_rate_mbaud,26.042
xpic,cell_area_um2,499401
xpic,core_area_um2,2.62232e+06
xpic,die_area_um2,2.71612e+06
xpic,excepted_endpoints,5466
xpic,exceptions,12
xpic,hold_slack_ns,0.083836
xpic,max_delays_ns,87.8
xpic,period_ns,12.8
xpic,power_mw,96.8636
xpic,setup_slack_ns,0.680924
xpic,synth_cells,39670
xpic,timed_endpoints,28604
xpic,wire_length_um,2.32883e+06
xpic_final,bench_steady_from_ns,17799.7
xpic_final,bench_steady_to_ns,222267
xpic_final,bench_symbol_rate_mbaud,26.042
xpic_final,cell_area_um2,543553
xpic_final,core_area_um2,2.62232e+06
xpic_final,die_area_um2,2.71612e+06
xpic_final,excepted_endpoints,5976
xpic_final,exceptions,12
xpic_final,hold_slack_ns,0.086663
xpic_final,max_delays_ns,87.8
xpic_final,period_ns,12.8
xpic_final,power_mw,97.5882
xpic_final,setup_slack_ns,0.720761
xpic_final,synth_cells,42919
xpic_final,timed_endpoints,31659
xpic_final,wire_length_um,2.53906e+06
xpic_final_lp,bench_steady_from_ns,17799.7
xpic_final_lp,bench_steady_to_ns,222267
xpic_final_lp,bench_symbol_rate_mbaud,26.042
xpic_final_lp,cell_area_um2,546211
xpic_final_lp,core_area_um2,2.62232e+06
xpic_final_lp,die_area_um2,2.71612e+06
xpic_final_lp,excepted_endpoints,5982
xpic_final_lp,exceptions,12
xpic_final_lp,hold_slack_ns,0.064657
xpic_final_lp,max_delays_ns,87.8
xpic_final_lp,period_ns,12.8
xpic_final_lp,power_mw,80.9596
xpic_final_lp,setup_slack_ns,0.701075
xpic_final_lp,synth_cells,43320
xpic_final_lp,timed_endpoints,31692
xpic_final_lp,wire_length_um,2.39038e+06
