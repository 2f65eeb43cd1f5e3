name,figure,value
srp,bench_bist_cycles,2570
srp,bench_cycles,155969
srp,bench_lanes,2
srp,bench_move_cycles,2441
srp,cell_area_um2,18135
srp,core_area_um2,52643.4
srp,die_area_um2,54699.3
srp,excepted_endpoints,12
srp,exceptions,20
srp,hold_slack_ns,0.003717
srp,max_delays_ns,3
srp,move_cycles_at_four_lanes,1220.5
srp,period_ns,1
srp,power_mw,134.457
srp,setup_slack_ns,0.012595
srp,synth_cells,137688
srp,timed_endpoints,107176
srp,wire_length_um,946195
