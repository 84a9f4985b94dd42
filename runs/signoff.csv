name,figure,value
dmap_slice,bench_cycles,4939
dmap_slice,bench_elements_per_kcycle,3988
dmap_slice,bench_first_pass_latency_cycles,24
dmap_slice,cell_area_um2,8712.19
dmap_slice,core_area_um2,18152.1
dmap_slice,die_area_um2,18370.8
dmap_slice,excepted_endpoints,0
dmap_slice,exceptions,1
dmap_slice,hold_slack_ns,0.01182
dmap_slice,period_ns,0.709
dmap_slice,power_mw,48.4327
dmap_slice,setup_slack_ns,0.011293
dmap_slice,synth_cells,49390
dmap_slice,timed_endpoints,37194
dmap_slice,wire_length_um,326627
dmap_slice_revb,bench_cycles,4939
dmap_slice_revb,bench_elements_per_kcycle,3988
dmap_slice_revb,bench_first_pass_latency_cycles,24
dmap_slice_revb,cell_area_um2,8712.19
dmap_slice_revb,core_area_um2,18152.1
dmap_slice_revb,die_area_um2,18370.8
dmap_slice_revb,excepted_endpoints,0
dmap_slice_revb,exceptions,1
dmap_slice_revb,hold_slack_ns,0.00682
dmap_slice_revb,period_ns,0.709
dmap_slice_revb,power_mw,48.4327
dmap_slice_revb,setup_slack_ns,0.011293
dmap_slice_revb,synth_cells,49390
dmap_slice_revb,timed_endpoints,37194
dmap_slice_revb,wire_length_um,326627
dmap_top,bench_cycles,4939
dmap_top,bench_elements_per_kcycle,3988
dmap_top,bench_first_pass_latency_cycles,24
dmap_top,cell_area_um2,3444.01
dmap_top,core_area_um2,103319
dmap_top,die_area_um2,103532
dmap_top,excepted_endpoints,2
dmap_top,exceptions,5
dmap_top,hold_slack_ns,0.009716
dmap_top,max_delays_ns,0.709
dmap_top,period_ns,0.709
dmap_top,power_mw,220.393
dmap_top,setup_slack_ns,0.006406
dmap_top,synth_cells,16077
dmap_top,throughput_gelements_per_s,5.62482
dmap_top,timed_endpoints,24332
dmap_top,wire_length_um,245978
dmap_top_revb,bench_cycles,4939
dmap_top_revb,bench_elements_per_kcycle,3988
dmap_top_revb,bench_first_pass_latency_cycles,24
dmap_top_revb,cell_area_um2,3444.01
dmap_top_revb,core_area_um2,103319
dmap_top_revb,die_area_um2,103532
dmap_top_revb,excepted_endpoints,2
dmap_top_revb,exceptions,5
dmap_top_revb,hold_slack_ns,0.004716
dmap_top_revb,max_delays_ns,0.709
dmap_top_revb,period_ns,0.709
dmap_top_revb,power_mw,220.393
dmap_top_revb,setup_slack_ns,0.006406
dmap_top_revb,synth_cells,16077
dmap_top_revb,throughput_gelements_per_s,5.62482
dmap_top_revb,timed_endpoints,24332
dmap_top_revb,wire_length_um,245978
