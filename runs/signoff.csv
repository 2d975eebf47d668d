name,figure,value
huntsman_wfr,bench_latency_cycles,27966
huntsman_wfr,bench_turnaround_cycles,30
huntsman_wfr,cell_area_um2,12328.7
huntsman_wfr,core_area_um2,48120.7
huntsman_wfr,die_area_um2,50051.6
huntsman_wfr,excepted_endpoints,8
huntsman_wfr,exceptions,10
huntsman_wfr,hold_slack_ns,0.013455
huntsman_wfr,max_delays_ns,0.909
huntsman_wfr,period_ns,0.909
huntsman_wfr,power_mw,63.4691
huntsman_wfr,setup_slack_ns,0.015425
huntsman_wfr,synth_cells,82436
huntsman_wfr,timed_endpoints,64472
huntsman_wfr,wire_length_um,825859
huntsman_wfr_1200,bench_latency_cycles,27966
huntsman_wfr_1200,bench_turnaround_cycles,30
huntsman_wfr_1200,cell_area_um2,12218.1
huntsman_wfr_1200,core_area_um2,48120.7
huntsman_wfr_1200,die_area_um2,50051.6
huntsman_wfr_1200,excepted_endpoints,8
huntsman_wfr_1200,exceptions,10
huntsman_wfr_1200,hold_slack_ns,0.012962
huntsman_wfr_1200,max_delays_ns,0.833
huntsman_wfr_1200,period_ns,0.833
huntsman_wfr_1200,power_mw,68.3064
huntsman_wfr_1200,setup_slack_ns,0.015993
huntsman_wfr_1200,synth_cells,82436
huntsman_wfr_1200,timed_endpoints,64476
huntsman_wfr_1200,wire_length_um,832147
huntsman_wfr_eco,bench_latency_cycles,27966
huntsman_wfr_eco,bench_turnaround_cycles,30
huntsman_wfr_eco,cell_area_um2,12358.6
huntsman_wfr_eco,core_area_um2,48120.7
huntsman_wfr_eco,die_area_um2,50051.6
huntsman_wfr_eco,excepted_endpoints,8
huntsman_wfr_eco,exceptions,10
huntsman_wfr_eco,hold_slack_ns,0.013427
huntsman_wfr_eco,max_delays_ns,0.909
huntsman_wfr_eco,period_ns,0.909
huntsman_wfr_eco,power_mw,63.9647
huntsman_wfr_eco,setup_slack_ns,0.015929
huntsman_wfr_eco,synth_cells,81265
huntsman_wfr_eco,timed_endpoints,64360
huntsman_wfr_eco,wire_length_um,845677
