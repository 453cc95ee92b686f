name,figure,value
pcp,bench_idle_end_ns,1.24449e+06
pcp,bench_idle_start_ns,1.2184e+06
pcp,bench_latency_cycles,33
pcp,bench_load_end_ns,1.16318e+06
pcp,bench_load_start_ns,1.05632e+06
pcp,bench_view_cycles,6144
pcp,cell_area_um2,799608
pcp,core_area_um2,3.84653e+06
pcp,die_area_um2,4.02184e+06
pcp,excepted_endpoints,2978
pcp,exceptions,8
pcp,hold_slack_ns,0.053775
pcp,max_delays_ns,66.0865
pcp,period_ns,8.6955
pcp,power_mw,44.6028
pcp,setup_slack_ns,0.703172
pcp,synth_cells,48215
pcp,timed_endpoints,25104
pcp,wire_length_um,3.70813e+06
pcp-cal1k,bench_idle_end_ns,1.19268e+06
pcp-cal1k,bench_idle_start_ns,1.16768e+06
pcp-cal1k,bench_latency_cycles,33
pcp-cal1k,bench_load_end_ns,1.11476e+06
pcp-cal1k,bench_load_start_ns,1.01235e+06
pcp-cal1k,bench_view_cycles,6144
pcp-cal1k,cell_area_um2,742783
pcp-cal1k,core_area_um2,2.78636e+06
pcp-cal1k,die_area_um2,2.93583e+06
pcp-cal1k,excepted_endpoints,2856
pcp-cal1k,exceptions,8
pcp-cal1k,hold_slack_ns,0.038848
pcp-cal1k,max_delays_ns,64.999
pcp-cal1k,period_ns,8.333
pcp-cal1k,power_mw,38.1246
pcp-cal1k,setup_slack_ns,0.559304
pcp-cal1k,synth_cells,43391
pcp-cal1k,timed_endpoints,23606
pcp-cal1k,wire_length_um,2.93079e+06
pcp-compact,bench_idle_end_ns,1.19268e+06
pcp-compact,bench_idle_start_ns,1.16768e+06
pcp-compact,bench_latency_cycles,33
pcp-compact,bench_load_end_ns,1.11476e+06
pcp-compact,bench_load_start_ns,1.01235e+06
pcp-compact,bench_view_cycles,6144
pcp-compact,cell_area_um2,776922
pcp-compact,core_area_um2,3.07589e+06
pcp-compact,die_area_um2,3.23287e+06
pcp-compact,excepted_endpoints,2856
pcp-compact,exceptions,8
pcp-compact,hold_slack_ns,0.044467
pcp-compact,max_delays_ns,64.999
pcp-compact,period_ns,8.333
pcp-compact,power_mw,37.7745
pcp-compact,setup_slack_ns,0.609627
pcp-compact,synth_cells,43635
pcp-compact,timed_endpoints,25697
pcp-compact,wire_length_um,3.41653e+06
pcp-eco120,bench_idle_end_ns,1.19268e+06
pcp-eco120,bench_idle_start_ns,1.16768e+06
pcp-eco120,bench_latency_cycles,33
pcp-eco120,bench_load_end_ns,1.11476e+06
pcp-eco120,bench_load_start_ns,1.01235e+06
pcp-eco120,bench_view_cycles,6144
pcp-eco120,cell_area_um2,800726
pcp-eco120,core_area_um2,3.84653e+06
pcp-eco120,die_area_um2,4.02184e+06
pcp-eco120,eco_changed_cells_pct,0.135597
pcp-eco120,excepted_endpoints,2978
pcp-eco120,exceptions,8
pcp-eco120,hold_slack_ns,0.053775
pcp-eco120,max_delays_ns,64.999
pcp-eco120,period_ns,8.333
pcp-eco120,power_mw,46.5857
pcp-eco120,setup_slack_ns,0.351537
pcp-eco120,synth_cells,48215
pcp-eco120,timed_endpoints,25104
pcp-eco120,wire_length_um,3.70902e+06
pcp-eco120b,bench_idle_end_ns,1.19268e+06
pcp-eco120b,bench_idle_start_ns,1.16768e+06
pcp-eco120b,bench_latency_cycles,33
pcp-eco120b,bench_load_end_ns,1.11476e+06
pcp-eco120b,bench_load_start_ns,1.01235e+06
pcp-eco120b,bench_view_cycles,6144
pcp-eco120b,cell_area_um2,801417
pcp-eco120b,core_area_um2,3.84653e+06
pcp-eco120b,die_area_um2,4.02184e+06
pcp-eco120b,eco_changed_cells_pct,0.0369309
pcp-eco120b,excepted_endpoints,2978
pcp-eco120b,exceptions,8
pcp-eco120b,hold_slack_ns,0.05382
pcp-eco120b,max_delays_ns,64.999
pcp-eco120b,period_ns,8.333
pcp-eco120b,power_mw,46.6501
pcp-eco120b,setup_slack_ns,0.376277
pcp-eco120b,synth_cells,48335
pcp-eco120b,timed_endpoints,25140
pcp-eco120b,wire_length_um,3.71219e+06
pcp-eco120m,bench_idle_end_ns,1.19268e+06
pcp-eco120m,bench_idle_start_ns,1.16768e+06
pcp-eco120m,bench_latency_cycles,33
pcp-eco120m,bench_load_end_ns,1.11476e+06
pcp-eco120m,bench_load_start_ns,1.01235e+06
pcp-eco120m,bench_view_cycles,6144
pcp-eco120m,cell_area_um2,812920
pcp-eco120m,core_area_um2,3.84653e+06
pcp-eco120m,die_area_um2,4.02184e+06
pcp-eco120m,eco_changed_cells,0
pcp-eco120m,excepted_endpoints,2982
pcp-eco120m,exceptions,8
pcp-eco120m,hold_slack_ns,0.053953
pcp-eco120m,max_delays_ns,64.999
pcp-eco120m,period_ns,8.333
pcp-eco120m,power_mw,46.6875
pcp-eco120m,setup_slack_ns,0.376692
pcp-eco120m,synth_cells,48154
pcp-eco120m,timed_endpoints,25156
pcp-eco120m,wire_length_um,3.73056e+06
pcp-eco120s,bench_idle_end_ns,1.19268e+06
pcp-eco120s,bench_idle_start_ns,1.16768e+06
pcp-eco120s,bench_latency_cycles,33
pcp-eco120s,bench_load_end_ns,1.11476e+06
pcp-eco120s,bench_load_start_ns,1.01235e+06
pcp-eco120s,bench_view_cycles,6144
pcp-eco120s,cell_area_um2,812920
pcp-eco120s,core_area_um2,3.84653e+06
pcp-eco120s,die_area_um2,4.02184e+06
pcp-eco120s,eco_changed_cells_pct,1.43098
pcp-eco120s,excepted_endpoints,2978
pcp-eco120s,exceptions,8
pcp-eco120s,hold_slack_ns,0.053897
pcp-eco120s,max_delays_ns,64.999
pcp-eco120s,period_ns,8.333
pcp-eco120s,power_mw,46.6651
pcp-eco120s,setup_slack_ns,0.376335
pcp-eco120s,synth_cells,48335
pcp-eco120s,timed_endpoints,25140
pcp-eco120s,wire_length_um,3.72734e+06
pcp-eco130,bench_idle_end_ns,1.10081e+06
pcp-eco130,bench_idle_start_ns,1.07773e+06
pcp-eco130,bench_latency_cycles,33
pcp-eco130,bench_load_end_ns,1.02888e+06
pcp-eco130,bench_load_start_ns,934363
pcp-eco130,bench_view_cycles,6144
pcp-eco130,cell_area_um2,801000
pcp-eco130,core_area_um2,3.84653e+06
pcp-eco130,die_area_um2,4.02184e+06
pcp-eco130,eco_changed_cells_pct,0.37157
pcp-eco130,excepted_endpoints,2978
pcp-eco130,exceptions,8
pcp-eco130,hold_slack_ns,0.053812
pcp-eco130,max_delays_ns,63.076
pcp-eco130,period_ns,7.692
pcp-eco130,power_mw,50.4888
pcp-eco130,setup_slack_ns,0.014249
pcp-eco130,synth_cells,48215
pcp-eco130,timed_endpoints,25104
pcp-eco130,wire_length_um,3.70918e+06
