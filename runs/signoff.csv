name,figure,value
nith_sic,bench_power_end_ns,29462
nith_sic,bench_power_start_ns,143
nith_sic,bench_prb_cycles,2829
nith_sic,cell_area_um2,16407.6
nith_sic,core_area_um2,34652.9
nith_sic,die_area_um2,35484.1
nith_sic,excepted_endpoints,420
nith_sic,exceptions,8
nith_sic,hold_slack_ns,0.006741
nith_sic,max_delays_ns,1
nith_sic,period_ns,1.01725
nith_sic,power_mw,76.7802
nith_sic,setup_slack_ns,0.021017
nith_sic,synth_cells,104314
nith_sic,timed_endpoints,60811
nith_sic,wire_length_um,862708
