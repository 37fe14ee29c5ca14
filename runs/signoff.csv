name,figure,value
helvellyn_isu-base,bench_cycles,4973
helvellyn_isu-base,bench_dispatch_per_kcycle,4000
helvellyn_isu-base,bench_issue_peak,8
helvellyn_isu-base,cell_area_um2,14193.8
helvellyn_isu-base,core_area_um2,30051.1
helvellyn_isu-base,die_area_um2,30851.3
helvellyn_isu-base,excepted_endpoints,8
helvellyn_isu-base,exceptions,6
helvellyn_isu-base,hold_slack_ns,0.004999
helvellyn_isu-base,max_delays_ns,1.25
helvellyn_isu-base,period_ns,1.25
helvellyn_isu-base,power_mw,116.637
helvellyn_isu-base,setup_slack_ns,0.016417
helvellyn_isu-base,synth_cells,78934
helvellyn_isu-base,timed_endpoints,63894
helvellyn_isu-base,wire_length_um,1.17282e+06
