name,figure,value
dmap_slice,bench_cycles,4939
dmap_slice,bench_elements_per_kcycle,3988
dmap_slice,bench_first_pass_latency_cycles,24
dmap_slice,cell_area_um2,8475.34
dmap_slice,core_area_um2,18152.1
dmap_slice,die_area_um2,18370.8
dmap_slice,excepted_endpoints,0
dmap_slice,exceptions,2
dmap_slice,hold_slack_ns,0.011825
dmap_slice,period_ns,0.709
dmap_slice,power_mw,72.6067
dmap_slice,setup_slack_ns,0.003774
dmap_slice,synth_cells,48785
dmap_slice,timed_endpoints,29880
dmap_slice,wire_length_um,331493
