name,figure,value
gomti_tcu,bench_drain_end_ns,1.65253e+06
gomti_tcu,bench_drain_start_ns,1.45498e+06
gomti_tcu,bench_port_idle_cycles,0
gomti_tcu,cell_area_um2,1.45085e+06
gomti_tcu,core_area_um2,4.22845e+06
gomti_tcu,die_area_um2,7.7284e+06
gomti_tcu,excepted_endpoints,22334
gomti_tcu,exceptions,19
gomti_tcu,hold_slack_ns,0.050154
gomti_tcu,max_delays_ns,88.695
gomti_tcu,period_ns,8.695
gomti_tcu,power_mw,81.3301
gomti_tcu,setup_slack_ns,0.111844
gomti_tcu,synth_cells,58029
gomti_tcu,timed_endpoints,60414
gomti_tcu,wire_length_um,6.1004e+06
