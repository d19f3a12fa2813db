name,figure,value
ostracod_arb,bench_activity_from_ns,2006.22
ostracod_arb,bench_activity_to_ns,3311.22
ostracod_arb,bench_hop_latency_cycles,3
ostracod_arb,bench_hop_rate_pct,100
ostracod_arb,bench_link0_share_vault0_pct,12
ostracod_arb,bench_link0_share_vault4_pct,20
ostracod_arb,bench_link0_share_vault6_pct,36
ostracod_arb,bench_link0_share_vault8_pct,33
ostracod_arb,bench_links_vault6_share_link0_pct,17
ostracod_arb,bench_links_vault6_share_link1_pct,16
ostracod_arb,bench_links_vault6_share_link2_pct,34
ostracod_arb,bench_links_vault6_share_link3_pct,33
ostracod_arb,bench_local_latency_cycles,7
ostracod_arb,bench_vault6_share_link0_pct,50
ostracod_arb,bench_vault6_share_link1_pct,50
ostracod_arb,bench_vault_rate_pct,100
ostracod_arb,cell_area_um2,6692.02
ostracod_arb,core_area_um2,261156
ostracod_arb,die_area_um2,261156
ostracod_arb,excepted_endpoints,0
ostracod_arb,exceptions,4
ostracod_arb,hold_slack_ns,0.00663
ostracod_arb,period_ns,0.8695
ostracod_arb,power_mw,825.37
ostracod_arb,setup_slack_ns,0
ostracod_arb,synth_cells,23277
ostracod_arb,timed_endpoints,42940
ostracod_arb,wire_length_um,1.55912e+06
ostracod_arb_eco,bench_activity_from_ns,1923.2
ostracod_arb_eco,bench_activity_to_ns,3174.2
ostracod_arb_eco,bench_hop_latency_cycles,3
ostracod_arb_eco,bench_hop_rate_pct,100
ostracod_arb_eco,bench_link0_share_vault0_pct,12
ostracod_arb_eco,bench_link0_share_vault4_pct,20
ostracod_arb_eco,bench_link0_share_vault6_pct,36
ostracod_arb_eco,bench_link0_share_vault8_pct,33
ostracod_arb_eco,bench_links_vault6_share_link0_pct,17
ostracod_arb_eco,bench_links_vault6_share_link1_pct,16
ostracod_arb_eco,bench_links_vault6_share_link2_pct,34
ostracod_arb_eco,bench_links_vault6_share_link3_pct,33
ostracod_arb_eco,bench_local_latency_cycles,7
ostracod_arb_eco,bench_vault6_share_link0_pct,50
ostracod_arb_eco,bench_vault6_share_link1_pct,50
ostracod_arb_eco,bench_vault_rate_pct,100
ostracod_arb_eco,cell_area_um2,6692.64
ostracod_arb_eco,core_area_um2,261156
ostracod_arb_eco,die_area_um2,261156
ostracod_arb_eco,eco_changed_share,0.000300536
ostracod_arb_eco,excepted_endpoints,0
ostracod_arb_eco,exceptions,4
ostracod_arb_eco,hold_slack_ns,0.005064
ostracod_arb_eco,period_ns,0.833
ostracod_arb_eco,power_mw,849.606
ostracod_arb_eco,setup_slack_ns,0
ostracod_arb_eco,synth_cells,23277
ostracod_arb_eco,timed_endpoints,42940
ostracod_arb_eco,wire_length_um,1.55972e+06
ring_stop,bench_activity_from_ns,2006.22
ring_stop,bench_activity_to_ns,3311.22
ring_stop,bench_hop_latency_cycles,3
ring_stop,bench_hop_rate_pct,100
ring_stop,bench_link0_share_vault0_pct,12
ring_stop,bench_link0_share_vault4_pct,20
ring_stop,bench_link0_share_vault6_pct,36
ring_stop,bench_link0_share_vault8_pct,33
ring_stop,bench_links_vault6_share_link0_pct,17
ring_stop,bench_links_vault6_share_link1_pct,16
ring_stop,bench_links_vault6_share_link2_pct,34
ring_stop,bench_links_vault6_share_link3_pct,33
ring_stop,bench_local_latency_cycles,7
ring_stop,bench_vault6_share_link0_pct,50
ring_stop,bench_vault6_share_link1_pct,50
ring_stop,bench_vault_rate_pct,100
ring_stop,cell_area_um2,8185.46
ring_stop,core_area_um2,15355.9
ring_stop,die_area_um2,15452.5
ring_stop,excepted_endpoints,0
ring_stop,exceptions,4
ring_stop,hold_slack_ns,0.002595
ring_stop,period_ns,0.8695
ring_stop,power_mw,98.7786
ring_stop,setup_slack_ns,0.018304
ring_stop,synth_cells,37551
ring_stop,timed_endpoints,53904
ring_stop,wire_length_um,458028
ring_stop_eco,bench_activity_from_ns,1923.2
ring_stop_eco,bench_activity_to_ns,3174.2
ring_stop_eco,bench_hop_latency_cycles,3
ring_stop_eco,bench_hop_rate_pct,100
ring_stop_eco,bench_link0_share_vault0_pct,12
ring_stop_eco,bench_link0_share_vault4_pct,20
ring_stop_eco,bench_link0_share_vault6_pct,36
ring_stop_eco,bench_link0_share_vault8_pct,33
ring_stop_eco,bench_links_vault6_share_link0_pct,17
ring_stop_eco,bench_links_vault6_share_link1_pct,16
ring_stop_eco,bench_links_vault6_share_link2_pct,34
ring_stop_eco,bench_links_vault6_share_link3_pct,33
ring_stop_eco,bench_local_latency_cycles,7
ring_stop_eco,bench_vault6_share_link0_pct,50
ring_stop_eco,bench_vault6_share_link1_pct,50
ring_stop_eco,bench_vault_rate_pct,100
ring_stop_eco,cell_area_um2,8189.16
ring_stop_eco,core_area_um2,15355.9
ring_stop_eco,die_area_um2,15452.5
ring_stop_eco,eco_changed_share,0.00169994
ring_stop_eco,excepted_endpoints,0
ring_stop_eco,exceptions,4
ring_stop_eco,hold_slack_ns,0.004608
ring_stop_eco,period_ns,0.833
ring_stop_eco,power_mw,101.62
ring_stop_eco,setup_slack_ns,0.005472
ring_stop_eco,synth_cells,37551
ring_stop_eco,timed_endpoints,53904
ring_stop_eco,wire_length_um,458225
