name,figure,value
deep,bench_ahb_wait_max_cycles,5
deep,bench_msps_per_channel,250
deep,bench_trigger_latency_max_cycles,9
deep,bench_trigger_latency_min_cycles,9
deep,cell_area_um2,450688
deep,core_area_um2,2.63833e+06
deep,die_area_um2,2.84146e+06
deep,excepted_endpoints,7932
deep,exceptions,24
deep,hold_slack_ns,0.075403
deep,max_delays_ns,68
deep,period_ns,8
deep,power_mw,5.96799
deep,setup_slack_ns,0.410634
deep,synth_cells,24521
deep,timed_endpoints,18173
deep,trigger_latency_spread_cycles,0
deep,wire_length_um,2.05871e+06
four_tap,bench_ahb_wait_max_cycles,5
four_tap,bench_msps_per_channel,250
four_tap,bench_trigger_latency_max_cycles,9
four_tap,bench_trigger_latency_min_cycles,9
four_tap,cell_area_um2,376377
four_tap,core_area_um2,1.76419e+06
four_tap,die_area_um2,1.93028e+06
four_tap,excepted_endpoints,6874
four_tap,exceptions,24
four_tap,hold_slack_ns,0.058651
four_tap,max_delays_ns,68
four_tap,period_ns,8
four_tap,power_mw,4.35898
four_tap,setup_slack_ns,0.514647
four_tap,synth_cells,20105
four_tap,timed_endpoints,15759
four_tap,trigger_latency_spread_cycles,0
four_tap,wire_length_um,1.60448e+06
grade_300,bench_ahb_wait_max_cycles,5
grade_300,bench_msps_per_channel,300
grade_300,bench_trigger_latency_max_cycles,9
grade_300,bench_trigger_latency_min_cycles,9
grade_300,cell_area_um2,502048
grade_300,core_area_um2,2.24942e+06
grade_300,die_area_um2,2.43729e+06
grade_300,excepted_endpoints,8594
grade_300,exceptions,24
grade_300,hold_slack_ns,0.017421
grade_300,max_delays_ns,66.666
grade_300,period_ns,6.666
grade_300,power_mw,6.24206
grade_300,setup_slack_ns,0.110513
grade_300,synth_cells,25628
grade_300,timed_endpoints,19623
grade_300,trigger_latency_spread_cycles,0
grade_300,wire_length_um,2.79535e+06
wre_top,bench_ahb_wait_max_cycles,5
wre_top,bench_msps_per_channel,250
wre_top,bench_trigger_latency_max_cycles,9
wre_top,bench_trigger_latency_min_cycles,9
wre_top,cell_area_um2,445862
wre_top,core_area_um2,1.92362e+06
wre_top,die_area_um2,2.09813e+06
wre_top,excepted_endpoints,7906
wre_top,exceptions,24
wre_top,hold_slack_ns,0.071698
wre_top,max_delays_ns,68
wre_top,period_ns,8
wre_top,power_mw,4.97342
wre_top,setup_slack_ns,0.559324
wre_top,synth_cells,24447
wre_top,timed_endpoints,18103
wre_top,trigger_latency_spread_cycles,0
wre_top,wire_length_um,1.95081e+06
wre_top_eco,bench_ahb_wait_max_cycles,5
wre_top_eco,bench_msps_per_channel,250
wre_top_eco,bench_trigger_latency_max_cycles,9
wre_top_eco,bench_trigger_latency_min_cycles,9
wre_top_eco,cell_area_um2,443780
wre_top_eco,core_area_um2,1.92362e+06
wre_top_eco,die_area_um2,2.09813e+06
wre_top_eco,excepted_endpoints,7828
wre_top_eco,exceptions,24
wre_top_eco,hold_slack_ns,0.038957
wre_top_eco,max_delays_ns,68
wre_top_eco,period_ns,8
wre_top_eco,power_mw,11.0782
wre_top_eco,setup_slack_ns,0.603545
wre_top_eco,synth_cells,24390
wre_top_eco,timed_endpoints,18007
wre_top_eco,trigger_latency_spread_cycles,0
wre_top_eco,wire_length_um,1.91915e+06
