name,figure,value
kluang_ifc,bench_headers_per_kcycle,500
kluang_ifc,bench_latency_cycles,14
kluang_ifc,cell_area_um2,11658.1
kluang_ifc,core_area_um2,65706.6
kluang_ifc,die_area_um2,65706.6
kluang_ifc,excepted_endpoints,1108
kluang_ifc,exceptions,14
kluang_ifc,hold_slack_ns,0.008754
kluang_ifc,max_delays_ns,0.941
kluang_ifc,period_ns,0.941
kluang_ifc,power_mw,94.5369
kluang_ifc,setup_slack_ns,0.00399
kluang_ifc,synth_cells,44960
kluang_ifc,timed_endpoints,68621
kluang_ifc,wire_length_um,1.29983e+06
kluang_ifc_eco,bench_headers_per_kcycle,500
kluang_ifc_eco,bench_latency_cycles,14
kluang_ifc_eco,cell_area_um2,11658.7
kluang_ifc_eco,core_area_um2,65706.6
kluang_ifc_eco,die_area_um2,65706.6
kluang_ifc_eco,excepted_endpoints,1108
kluang_ifc_eco,exceptions,13
kluang_ifc_eco,hold_slack_ns,0.008754
kluang_ifc_eco,max_delays_ns,0.941
kluang_ifc_eco,period_ns,0.941
kluang_ifc_eco,power_mw,94.5399
kluang_ifc_eco,setup_slack_ns,0.003967
kluang_ifc_eco,synth_cells,45223
kluang_ifc_eco,timed_endpoints,83824
kluang_ifc_eco,wire_length_um,1.30006e+06
kluang_ifc_narrow,bench_headers_per_kcycle,500
kluang_ifc_narrow,bench_latency_cycles,14
kluang_ifc_narrow,cell_area_um2,11832.6
kluang_ifc_narrow,core_area_um2,61627.5
kluang_ifc_narrow,die_area_um2,61627.5
kluang_ifc_narrow,excepted_endpoints,1108
kluang_ifc_narrow,exceptions,14
kluang_ifc_narrow,hold_slack_ns,0.009007
kluang_ifc_narrow,max_delays_ns,0.941
kluang_ifc_narrow,period_ns,0.941
kluang_ifc_narrow,power_mw,94.4549
kluang_ifc_narrow,setup_slack_ns,0.03136
kluang_ifc_narrow,synth_cells,44960
kluang_ifc_narrow,timed_endpoints,68621
kluang_ifc_narrow,wire_length_um,1.24474e+06
kluang_ifc_narrow_eco,bench_headers_per_kcycle,500
kluang_ifc_narrow_eco,bench_latency_cycles,14
kluang_ifc_narrow_eco,cell_area_um2,11833.3
kluang_ifc_narrow_eco,core_area_um2,61627.5
kluang_ifc_narrow_eco,die_area_um2,61627.5
kluang_ifc_narrow_eco,excepted_endpoints,1108
kluang_ifc_narrow_eco,exceptions,13
kluang_ifc_narrow_eco,hold_slack_ns,0.009007
kluang_ifc_narrow_eco,max_delays_ns,0.941
kluang_ifc_narrow_eco,period_ns,0.941
kluang_ifc_narrow_eco,power_mw,94.4565
kluang_ifc_narrow_eco,setup_slack_ns,0.03136
kluang_ifc_narrow_eco,synth_cells,45223
kluang_ifc_narrow_eco,timed_endpoints,83824
kluang_ifc_narrow_eco,wire_length_um,1.24482e+06
