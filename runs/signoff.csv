name,figure,value
meilen_bd,bench_report_cycles_per_descriptor,16
meilen_bd,bench_sample_overruns,0
meilen_bd,bench_saturated_from_ns,16777
meilen_bd,bench_saturated_to_ns,78225
meilen_bd,cell_area_um2,794988
meilen_bd,core_area_um2,2.56196e+06
meilen_bd,die_area_um2,5.47778e+06
meilen_bd,excepted_endpoints,1212
meilen_bd,exceptions,17
meilen_bd,hold_slack_ns,0.037627
meilen_bd,max_delays_ns,17.272
meilen_bd,period_ns,7.272
meilen_bd,power_mw,88.2921
meilen_bd,setup_slack_ns,0.197205
meilen_bd,synth_cells,46379
meilen_bd,timed_endpoints,52921
meilen_bd,wire_length_um,2.19808e+06
meilen_bd-compact,bench_report_cycles_per_descriptor,16
meilen_bd-compact,bench_sample_overruns,0
meilen_bd-compact,bench_saturated_from_ns,16777
meilen_bd-compact,bench_saturated_to_ns,78225
meilen_bd-compact,cell_area_um2,762012
meilen_bd-compact,core_area_um2,2.03385e+06
meilen_bd-compact,die_area_um2,4.64822e+06
meilen_bd-compact,excepted_endpoints,1272
meilen_bd-compact,exceptions,17
meilen_bd-compact,hold_slack_ns,0.066971
meilen_bd-compact,max_delays_ns,17.272
meilen_bd-compact,period_ns,7.272
meilen_bd-compact,power_mw,60.8656
meilen_bd-compact,setup_slack_ns,0.075503
meilen_bd-compact,synth_cells,43693
meilen_bd-compact,timed_endpoints,53139
meilen_bd-compact,wire_length_um,2.08815e+06
meilen_bd-low_power,bench_report_cycles_per_descriptor,16
meilen_bd-low_power,bench_sample_overruns,0
meilen_bd-low_power,bench_saturated_from_ns,16777
meilen_bd-low_power,bench_saturated_to_ns,78225
meilen_bd-low_power,cell_area_um2,754785
meilen_bd-low_power,core_area_um2,2.56196e+06
meilen_bd-low_power,die_area_um2,5.47778e+06
meilen_bd-low_power,excepted_endpoints,1284
meilen_bd-low_power,exceptions,17
meilen_bd-low_power,hold_slack_ns,0.015537
meilen_bd-low_power,max_delays_ns,17.272
meilen_bd-low_power,period_ns,7.272
meilen_bd-low_power,power_mw,62.3622
meilen_bd-low_power,setup_slack_ns,0.062513
meilen_bd-low_power,synth_cells,43693
meilen_bd-low_power,timed_endpoints,53159
meilen_bd-low_power,wire_length_um,2.08202e+06
meilen_bd-skip_empty,bench_report_cycles_per_descriptor,16
meilen_bd-skip_empty,bench_sample_overruns,0
meilen_bd-skip_empty,bench_saturated_from_ns,16777
meilen_bd-skip_empty,bench_saturated_to_ns,78225
meilen_bd-skip_empty,cell_area_um2,795242
meilen_bd-skip_empty,core_area_um2,2.56196e+06
meilen_bd-skip_empty,die_area_um2,5.47778e+06
meilen_bd-skip_empty,excepted_endpoints,1216
meilen_bd-skip_empty,exceptions,17
meilen_bd-skip_empty,hold_slack_ns,0.037781
meilen_bd-skip_empty,max_delays_ns,17.272
meilen_bd-skip_empty,period_ns,7.272
meilen_bd-skip_empty,power_mw,88.3011
meilen_bd-skip_empty,setup_slack_ns,0.156633
meilen_bd-skip_empty,synth_cells,46206
meilen_bd-skip_empty,timed_endpoints,52931
meilen_bd-skip_empty,wire_length_um,2.20212e+06
