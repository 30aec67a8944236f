name,figure,value
aldabra_usx,bench_cycles_per_sample,9
aldabra_usx,bench_latency_cycles,20
aldabra_usx,cell_area_um2,1.11865e+06
aldabra_usx,core_area_um2,2.67718e+06
aldabra_usx,die_area_um2,2.72839e+06
aldabra_usx,excepted_endpoints,24
aldabra_usx,exceptions,6
aldabra_usx,hold_slack_ns,0.05146
aldabra_usx,max_delays_ns,3
aldabra_usx,period_ns,7.2338
aldabra_usx,power_mw,83.7315
aldabra_usx,setup_slack_ns,0.004778
aldabra_usx,synth_cells,66085
aldabra_usx,timed_endpoints,41244
aldabra_usx,wire_length_um,3.91273e+06
aldabra_usx-eco_a,bench_cycles_per_sample,9
aldabra_usx-eco_a,bench_latency_cycles,20
aldabra_usx-eco_a,cell_area_um2,1.11865e+06
aldabra_usx-eco_a,core_area_um2,2.67718e+06
aldabra_usx-eco_a,die_area_um2,2.72839e+06
aldabra_usx-eco_a,excepted_endpoints,24
aldabra_usx-eco_a,exceptions,6
aldabra_usx-eco_a,hold_slack_ns,0.051632
aldabra_usx-eco_a,max_delays_ns,3
aldabra_usx-eco_a,period_ns,7.2338
aldabra_usx-eco_a,power_mw,83.8009
aldabra_usx-eco_a,setup_slack_ns,0.004778
aldabra_usx-eco_a,synth_cells,66251
aldabra_usx-eco_a,timed_endpoints,41244
aldabra_usx-eco_a,wire_length_um,3.93102e+06
aldabra_usx-rev_b,bench_cycles_per_sample,9
aldabra_usx-rev_b,bench_latency_cycles,20
aldabra_usx-rev_b,cell_area_um2,1.12094e+06
aldabra_usx-rev_b,core_area_um2,2.67718e+06
aldabra_usx-rev_b,die_area_um2,2.72839e+06
aldabra_usx-rev_b,excepted_endpoints,24
aldabra_usx-rev_b,exceptions,6
aldabra_usx-rev_b,hold_slack_ns,0.042816
aldabra_usx-rev_b,max_delays_ns,3
aldabra_usx-rev_b,period_ns,7.2338
aldabra_usx-rev_b,power_mw,83.8485
aldabra_usx-rev_b,setup_slack_ns,0.007209
aldabra_usx-rev_b,synth_cells,66147
aldabra_usx-rev_b,timed_endpoints,41276
aldabra_usx-rev_b,wire_length_um,3.99151e+06
