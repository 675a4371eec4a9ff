name,figure,value
ispp_plane,bench_loop_cycles,7
ispp_plane,bench_mbist_cycles,2582
ispp_plane,bench_peak_end_ns,19518.8
ispp_plane,bench_peak_start_ns,13856.2
ispp_plane,bench_verify_cycles,265
ispp_plane,cell_area_um2,313528
ispp_plane,core_area_um2,1.16371e+06
ispp_plane,die_area_um2,1.18343e+06
ispp_plane,excepted_endpoints,0
ispp_plane,exceptions,12
ispp_plane,hold_slack_ns,0.072516
ispp_plane,period_ns,7.5
ispp_plane,power_mw,48.0242
ispp_plane,setup_slack_ns,0.137883
ispp_plane,synth_cells,13352
ispp_plane,timed_endpoints,24276
ispp_plane,wire_length_um,1.93683e+06
stomp_ispp,bench_loop_cycles,7
stomp_ispp,bench_mbist_cycles,2582
stomp_ispp,bench_peak_end_ns,19518.8
stomp_ispp,bench_peak_start_ns,13856.2
stomp_ispp,bench_verify_cycles,265
stomp_ispp,cell_area_um2,249449
stomp_ispp,core_area_um2,6.03679e+06
stomp_ispp,die_area_um2,6.09142e+06
stomp_ispp,excepted_endpoints,4121
stomp_ispp,exceptions,19
stomp_ispp,hold_slack_ns,0.124151
stomp_ispp,max_delays_ns,7.5
stomp_ispp,period_ns,7.5
stomp_ispp,power_mw,206.821
stomp_ispp,setup_slack_ns,0.255369
stomp_ispp,synth_cells,4136
stomp_ispp,timed_endpoints,21525
stomp_ispp,wire_length_um,1.90859e+06
