name,figure,value
owyhee_rtr,bench_intake_cycles,16401
owyhee_rtr,bench_intake_events,16401
owyhee_rtr,bench_mbist_cycles,20485
owyhee_rtr,bench_search_cycles,256
owyhee_rtr,cell_area_um2,1.13743e+06
owyhee_rtr,core_area_um2,5.21318e+06
owyhee_rtr,die_area_um2,9.28262e+06
owyhee_rtr,excepted_endpoints,753
owyhee_rtr,exceptions,22
owyhee_rtr,hold_slack_ns,0.127951
owyhee_rtr,intake_rate,1
owyhee_rtr,max_delays_ns,100
owyhee_rtr,period_ns,10
owyhee_rtr,power_mw,43.9039
owyhee_rtr,setup_slack_ns,0.772983
owyhee_rtr,synth_cells,46801
owyhee_rtr,timed_endpoints,70708
owyhee_rtr,wire_length_um,4.58103e+06
