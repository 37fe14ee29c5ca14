name,figure,value
helvellyn_isu-base,bench_cycles,4973
helvellyn_isu-base,bench_dispatch_per_kcycle,4000
helvellyn_isu-base,bench_issue_peak,8
helvellyn_isu-base,cell_area_um2,14288.7
helvellyn_isu-base,core_area_um2,30051.1
helvellyn_isu-base,die_area_um2,30851.3
helvellyn_isu-base,excepted_endpoints,8
helvellyn_isu-base,exceptions,5
helvellyn_isu-base,hold_slack_ns,0.002592
helvellyn_isu-base,max_delays_ns,1.25
helvellyn_isu-base,period_ns,1.25
helvellyn_isu-base,power_mw,114.852
helvellyn_isu-base,setup_slack_ns,0.048798
helvellyn_isu-base,synth_cells,77940
helvellyn_isu-base,timed_endpoints,78768
helvellyn_isu-base,wire_length_um,1.0727e+06
helvellyn_isu-eco,bench_cycles,4973
helvellyn_isu-eco,bench_dispatch_blocked_per_kcycle,272
helvellyn_isu-eco,bench_dispatch_per_kcycle,4000
helvellyn_isu-eco,bench_issue_peak,8
helvellyn_isu-eco,cell_area_um2,14362.4
helvellyn_isu-eco,core_area_um2,30051.1
helvellyn_isu-eco,die_area_um2,30851.3
helvellyn_isu-eco,excepted_endpoints,8
helvellyn_isu-eco,exceptions,5
helvellyn_isu-eco,hold_slack_ns,0.002461
helvellyn_isu-eco,max_delays_ns,1.25
helvellyn_isu-eco,period_ns,1.25
helvellyn_isu-eco,power_mw,115.019
helvellyn_isu-eco,setup_slack_ns,0.04877
helvellyn_isu-eco,synth_cells,77764
helvellyn_isu-eco,timed_endpoints,79288
helvellyn_isu-eco,wire_length_um,1.07966e+06
helvellyn_isu_lp,bench_cycles,4973
helvellyn_isu_lp,bench_dispatch_blocked_per_kcycle,272
helvellyn_isu_lp,bench_dispatch_per_kcycle,4000
helvellyn_isu_lp,bench_issue_peak,8
helvellyn_isu_lp,cell_area_um2,13128.6
helvellyn_isu_lp,core_area_um2,30051.1
helvellyn_isu_lp,die_area_um2,30851.3
helvellyn_isu_lp,excepted_endpoints,8
helvellyn_isu_lp,exceptions,5
helvellyn_isu_lp,hold_slack_ns,0.002737
helvellyn_isu_lp,max_delays_ns,1.25
helvellyn_isu_lp,period_ns,1.25
helvellyn_isu_lp,power_mw,65.0428
helvellyn_isu_lp,setup_slack_ns,0.030839
helvellyn_isu_lp,synth_cells,74005
helvellyn_isu_lp,timed_endpoints,77891
helvellyn_isu_lp,wire_length_um,1.08993e+06
