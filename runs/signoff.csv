name,figure,value
nosean_ctd,bench_tokens_per_kcycle,1980
nosean_ctd,bench_window_end_ns,31670
nosean_ctd,bench_window_start_ns,4460
nosean_ctd,cell_area_um2,10491.2
nosean_ctd,core_area_um2,44259.7
nosean_ctd,die_area_um2,45416.8
nosean_ctd,die_aspect,1.6
nosean_ctd,excepted_endpoints,534
nosean_ctd,exceptions,18
nosean_ctd,hold_slack_ns,0.004289
nosean_ctd,max_delays_ns,18.75
nosean_ctd,period_ns,1.25
nosean_ctd,power_mw,56.427
nosean_ctd,setup_slack_ns,0.155721
nosean_ctd,synth_cells,55535
nosean_ctd,timed_endpoints,42565
nosean_ctd,wire_length_um,549198
nosean_ctd-g900,bench_tokens_per_kcycle,1981
nosean_ctd-g900,bench_window_end_ns,28170
nosean_ctd-g900,bench_window_start_ns,3970
nosean_ctd-g900,cell_area_um2,10491.2
nosean_ctd-g900,clock_sequential_power_mw,14.4355
nosean_ctd-g900,core_area_um2,44259.7
nosean_ctd-g900,die_area_um2,45416.8
nosean_ctd-g900,die_aspect,1.6
nosean_ctd-g900,excepted_endpoints,534
nosean_ctd-g900,exceptions,18
nosean_ctd-g900,hold_slack_ns,0.004289
nosean_ctd-g900,max_delays_ns,18.611
nosean_ctd-g900,period_ns,1.111
nosean_ctd-g900,power_mw,61.063
nosean_ctd-g900,setup_slack_ns,0.016721
nosean_ctd-g900,synth_cells,55535
nosean_ctd-g900,timed_endpoints,42565
nosean_ctd-g900,wire_length_um,549198
