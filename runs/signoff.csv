name,figure,value
link_port,bench_credit_loop_ps,11803
link_port,bench_host_beats_pct,99.66
link_port,bench_link_words_pct,99.57
link_port,cell_area_um2,5150.37
link_port,core_area_um2,11954.4
link_port,die_area_um2,12389.3
link_port,excepted_endpoints,548
link_port,exceptions,13
link_port,hold_slack_ns,0.006899
link_port,max_delays_ns,1.299
link_port,period_ns,1
link_port,power_mw,23.4958
link_port,setup_slack_ns,0.02947
link_port,synth_cells,33965
link_port,timed_endpoints,24210
link_port,wire_length_um,166988
link_slice,bench_credit_loop_ps,11816
link_slice,bench_host_beats_pct,99.65
link_slice,bench_link_words_pct,99.57
link_slice,cell_area_um2,5577.81
link_slice,core_area_um2,75466.2
link_slice,die_area_um2,76611.6
link_slice,excepted_endpoints,642
link_slice,exceptions,16
link_slice,hold_slack_ns,0.000785
link_slice,max_delays_ns,1.227
link_slice,period_ns,1
link_slice,power_mw,281.867
link_slice,setup_slack_ns,-0.001468
link_slice,synth_cells,35908
link_slice,timed_endpoints,31196
link_slice,wire_length_um,464537
