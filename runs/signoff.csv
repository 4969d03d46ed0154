name,figure,value
nidd_vrf,bench_dispatch_rate,0.851
nidd_vrf,cell_area_um2,677.853
nidd_vrf,core_area_um2,52793.6
nidd_vrf,die_area_um2,53426.3
nidd_vrf,excepted_endpoints,150
nidd_vrf,exceptions,9
nidd_vrf,hold_slack_ns,0.001916
nidd_vrf,max_delays_ns,1
nidd_vrf,period_ns,1
nidd_vrf,power_mw,291.459
nidd_vrf,setup_slack_ns,0.002581
nidd_vrf,synth_cells,2404
nidd_vrf,timed_endpoints,7206
nidd_vrf,wire_length_um,108855
vrf_ctrl,bench_dispatch_rate,0.851
vrf_ctrl,cell_area_um2,1885.06
vrf_ctrl,core_area_um2,2713.63
vrf_ctrl,die_area_um2,3207.6
vrf_ctrl,excepted_endpoints,0
vrf_ctrl,exceptions,4
vrf_ctrl,hold_slack_ns,0.004587
vrf_ctrl,period_ns,1
vrf_ctrl,power_mw,5.94718
vrf_ctrl,setup_slack_ns,0.004212
vrf_ctrl,synth_cells,14315
vrf_ctrl,timed_endpoints,8698
vrf_ctrl,wire_length_um,78440
vrf_slice,bench_dispatch_rate,0.851
vrf_slice,cell_area_um2,3234.14
vrf_slice,core_area_um2,10287.6
vrf_slice,die_area_um2,10749.5
vrf_slice,excepted_endpoints,0
vrf_slice,exceptions,4
vrf_slice,hold_slack_ns,0.00321
vrf_slice,period_ns,1
vrf_slice,power_mw,70.0692
vrf_slice,setup_slack_ns,0.001408
vrf_slice,synth_cells,20968
vrf_slice,timed_endpoints,16168
vrf_slice,wire_length_um,185831
