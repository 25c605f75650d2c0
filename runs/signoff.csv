name,figure,value
bodrog_tmo,bench_cycles,35329
bodrog_tmo,bench_latency_cycles,18
bodrog_tmo,bench_pixels_per_cycle,1
bodrog_tmo,bench_scan_chains,0
bodrog_tmo,bench_scan_shift_edges,5694
bodrog_tmo,bench_scan_shift_words,1926
bodrog_tmo,cell_area_um2,5876.22
bodrog_tmo,core_area_um2,33673.5
bodrog_tmo,die_area_um2,35312.1
bodrog_tmo,excepted_endpoints,12
bodrog_tmo,exceptions,8
bodrog_tmo,hold_slack_ns,0.009252
bodrog_tmo,max_delays_ns,0.889
bodrog_tmo,period_ns,0.889
bodrog_tmo,power_mw,72.3822
bodrog_tmo,setup_slack_ns,0.032783
bodrog_tmo,synth_cells,28863
bodrog_tmo,timed_endpoints,36038
bodrog_tmo,wire_length_um,258443
bodrog_tmo_1g25,bench_cycles,35329
bodrog_tmo_1g25,bench_latency_cycles,18
bodrog_tmo_1g25,bench_pixels_per_cycle,1
bodrog_tmo_1g25,bench_scan_chains,0
bodrog_tmo_1g25,bench_scan_shift_edges,5694
bodrog_tmo_1g25,bench_scan_shift_words,1926
bodrog_tmo_1g25,cell_area_um2,5963.7
bodrog_tmo_1g25,core_area_um2,33673.5
bodrog_tmo_1g25,die_area_um2,35312.1
bodrog_tmo_1g25,excepted_endpoints,12
bodrog_tmo_1g25,exceptions,8
bodrog_tmo_1g25,hold_slack_ns,0.005642
bodrog_tmo_1g25,max_delays_ns,0.8
bodrog_tmo_1g25,period_ns,0.8
bodrog_tmo_1g25,power_mw,80.6676
bodrog_tmo_1g25,setup_slack_ns,0.024512
bodrog_tmo_1g25,synth_cells,29560
bodrog_tmo_1g25,timed_endpoints,35994
bodrog_tmo_1g25,wire_length_um,268608
bodrog_tmo_1g25_lp,bench_cycles,35329
bodrog_tmo_1g25_lp,bench_latency_cycles,18
bodrog_tmo_1g25_lp,bench_pixels_per_cycle,1
bodrog_tmo_1g25_lp,bench_scan_chains,0
bodrog_tmo_1g25_lp,bench_scan_shift_edges,5694
bodrog_tmo_1g25_lp,bench_scan_shift_words,1926
bodrog_tmo_1g25_lp,cell_area_um2,6144.08
bodrog_tmo_1g25_lp,core_area_um2,33673.5
bodrog_tmo_1g25_lp,die_area_um2,35312.1
bodrog_tmo_1g25_lp,excepted_endpoints,12
bodrog_tmo_1g25_lp,exceptions,8
bodrog_tmo_1g25_lp,hold_slack_ns,0.009714
bodrog_tmo_1g25_lp,max_delays_ns,0.8
bodrog_tmo_1g25_lp,period_ns,0.8
bodrog_tmo_1g25_lp,power_mw,61.724
bodrog_tmo_1g25_lp,setup_slack_ns,0.003418
bodrog_tmo_1g25_lp,synth_cells,30236
bodrog_tmo_1g25_lp,timed_endpoints,35833
bodrog_tmo_1g25_lp,wire_length_um,266315
bodrog_tmo_lp,bench_cycles,35329
bodrog_tmo_lp,bench_latency_cycles,18
bodrog_tmo_lp,bench_pixels_per_cycle,1
bodrog_tmo_lp,bench_scan_chains,0
bodrog_tmo_lp,bench_scan_shift_edges,5694
bodrog_tmo_lp,bench_scan_shift_words,1926
bodrog_tmo_lp,cell_area_um2,6173.86
bodrog_tmo_lp,core_area_um2,33673.5
bodrog_tmo_lp,die_area_um2,35312.1
bodrog_tmo_lp,excepted_endpoints,12
bodrog_tmo_lp,exceptions,8
bodrog_tmo_lp,hold_slack_ns,0.008486
bodrog_tmo_lp,max_delays_ns,0.889
bodrog_tmo_lp,period_ns,0.889
bodrog_tmo_lp,power_mw,54.9724
bodrog_tmo_lp,setup_slack_ns,0.040853
bodrog_tmo_lp,synth_cells,29855
bodrog_tmo_lp,timed_endpoints,35783
bodrog_tmo_lp,wire_length_um,272848
