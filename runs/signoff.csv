name,figure,value
ilb_link,bench_cycles,10746
ilb_link,bench_deskew_to_egress_cycles,8
ilb_link,bench_deskew_to_egress_upper_cycles,10
ilb_link,bench_egress1_alone_flits_per_kcycle,1000
ilb_link,bench_egress_flits_per_kcycle,1998
ilb_link,bench_ingress_flits_per_kcycle,2000
ilb_link,bench_pair_burst_cycles,15
ilb_link,bench_rx_to_egress_ns,17.85
ilb_link,bench_single_link_flits_per_kcycle,241
ilb_link,bench_single_link_port0_percent,49
ilb_link,bench_single_link_port1_percent,50
ilb_link,bench_window_end_ns,9409
ilb_link,bench_window_start_ns,1217
ilb_link,cell_area_um2,6082.81
ilb_link,core_area_um2,9410.14
ilb_link,die_area_um2,10257.1
ilb_link,excepted_endpoints,458
ilb_link,exceptions,17
ilb_link,hold_slack_ns,0.004697
ilb_link,max_delays_ns,1.5
ilb_link,period_ns,1
ilb_link,power_mw,15.7507
ilb_link,setup_slack_ns,0.004567
ilb_link,synth_cells,23641
ilb_link,timed_endpoints,40080
ilb_link,wire_length_um,229790
kerikeri_ilb,bench_cycles,10746
kerikeri_ilb,bench_deskew_to_egress_cycles,8
kerikeri_ilb,bench_deskew_to_egress_upper_cycles,10
kerikeri_ilb,bench_egress1_alone_flits_per_kcycle,1000
kerikeri_ilb,bench_egress_flits_per_kcycle,1998
kerikeri_ilb,bench_ingress_flits_per_kcycle,2000
kerikeri_ilb,bench_pair_burst_cycles,15
kerikeri_ilb,bench_rx_to_egress_ns,17.85
kerikeri_ilb,bench_single_link_flits_per_kcycle,241
kerikeri_ilb,bench_single_link_port0_percent,49
kerikeri_ilb,bench_single_link_port1_percent,50
kerikeri_ilb,bench_window_end_ns,9409
kerikeri_ilb,bench_window_start_ns,1217
kerikeri_ilb,cell_area_um2,7606.55
kerikeri_ilb,core_area_um2,172803
kerikeri_ilb,die_area_um2,196235
kerikeri_ilb,excepted_endpoints,340
kerikeri_ilb,exceptions,15
kerikeri_ilb,hold_slack_ns,-0.151344
kerikeri_ilb,max_delays_ns,1
kerikeri_ilb,period_ns,1
kerikeri_ilb,power_mw,267.577
kerikeri_ilb,setup_slack_ns,-0.003015
kerikeri_ilb,synth_cells,33997
kerikeri_ilb,timed_endpoints,36220
kerikeri_ilb,wire_length_um,1.47174e+06
