name,figure,value
fxdm_demux,bench_client_gblocks_per_s,12.4994
fxdm_demux,bench_latency_cycles,18
fxdm_demux,cell_area_um2,4025.23
fxdm_demux,core_area_um2,10773.9
fxdm_demux,die_area_um2,11257.7
fxdm_demux,excepted_endpoints,0
fxdm_demux,exceptions,2
fxdm_demux,hold_slack_ns,0.012181
fxdm_demux,period_ns,0.96
fxdm_demux,power_mw,27.1176
fxdm_demux,setup_slack_ns,0.010147
fxdm_demux,synth_cells,17495
fxdm_demux,timed_endpoints,27408
fxdm_demux,wire_length_um,228421
fxdm_member,bench_client_gblocks_per_s,12.4994
fxdm_member,bench_latency_cycles,18
fxdm_member,cell_area_um2,2911.48
fxdm_member,core_area_um2,10746.9
fxdm_member,die_area_um2,11199.7
fxdm_member,excepted_endpoints,0
fxdm_member,exceptions,2
fxdm_member,hold_slack_ns,0.012532
fxdm_member,period_ns,0.96
fxdm_member,power_mw,38.3767
fxdm_member,setup_slack_ns,0.028772
fxdm_member,synth_cells,14228
fxdm_member,timed_endpoints,15298
fxdm_member,wire_length_um,183781
fxdm_member_deep,bench_client_gblocks_per_s,12.4994
fxdm_member_deep,bench_deskew_cycles,1016
fxdm_member_deep,bench_latency_cycles,18
fxdm_member_deep,cell_area_um2,3104.58
fxdm_member_deep,core_area_um2,18707.9
fxdm_member_deep,die_area_um2,19348.2
fxdm_member_deep,excepted_endpoints,0
fxdm_member_deep,exceptions,2
fxdm_member_deep,hold_slack_ns,0.011304
fxdm_member_deep,period_ns,0.96
fxdm_member_deep,power_mw,71.0132
fxdm_member_deep,setup_slack_ns,0.036393
fxdm_member_deep,synth_cells,14165
fxdm_member_deep,timed_endpoints,16364
fxdm_member_deep,wire_length_um,274515
fxdm_top-base,bench_client_gblocks_per_s,12.4994
fxdm_top-base,bench_latency_cycles,18
fxdm_top-base,cell_area_um2,1313.15
fxdm_top-base,core_area_um2,94925.4
fxdm_top-base,die_area_um2,95290.9
fxdm_top-base,excepted_endpoints,440
fxdm_top-base,exceptions,14
fxdm_top-base,hold_slack_ns,0.013216
fxdm_top-base,max_delays_ns,0.96
fxdm_top-base,period_ns,0.96
fxdm_top-base,power_mw,184.392
fxdm_top-base,setup_slack_ns,0.072655
fxdm_top-base,synth_cells,2732
fxdm_top-base,timed_endpoints,8500
fxdm_top-base,wire_length_um,184753
fxdm_top-eco,bench_client_gblocks_per_s,12.4994
fxdm_top-eco,bench_latency_cycles,18
fxdm_top-eco,cell_area_um2,1330.89
fxdm_top-eco,cells_moved_pct,0
fxdm_top-eco,core_area_um2,94925.4
fxdm_top-eco,die_area_um2,95290.9
fxdm_top-eco,excepted_endpoints,440
fxdm_top-eco,exceptions,14
fxdm_top-eco,hold_slack_ns,0.013195
fxdm_top-eco,max_delays_ns,0.96
fxdm_top-eco,period_ns,0.96
fxdm_top-eco,power_mw,183.923
fxdm_top-eco,setup_slack_ns,0.075125
fxdm_top-eco,synth_cells,2865
fxdm_top-eco,timed_endpoints,8562
fxdm_top-eco,wire_length_um,188083
fxdm_top-metal,bench_client_gblocks_per_s,12.4994
fxdm_top-metal,bench_latency_cycles,18
fxdm_top-metal,cell_area_um2,1330.89
fxdm_top-metal,core_area_um2,94925.4
fxdm_top-metal,die_area_um2,95290.9
fxdm_top-metal,excepted_endpoints,440
fxdm_top-metal,exceptions,14
fxdm_top-metal,hold_slack_ns,0.013195
fxdm_top-metal,max_delays_ns,0.96
fxdm_top-metal,period_ns,0.96
fxdm_top-metal,power_mw,183.924
fxdm_top-metal,setup_slack_ns,0.066585
fxdm_top-metal,synth_cells,2885
fxdm_top-metal,timed_endpoints,8570
fxdm_top-metal,wire_length_um,188710
fxdm_top_deep,bench_client_gblocks_per_s,12.4994
fxdm_top_deep,bench_deskew_cycles,1016
fxdm_top_deep,bench_latency_cycles,18
fxdm_top_deep,cell_area_um2,1338.76
fxdm_top_deep,core_area_um2,205809
fxdm_top_deep,die_area_um2,206347
fxdm_top_deep,excepted_endpoints,440
fxdm_top_deep,exceptions,14
fxdm_top_deep,hold_slack_ns,0.015361
fxdm_top_deep,max_delays_ns,0.96
fxdm_top_deep,period_ns,0.96
fxdm_top_deep,power_mw,314.518
fxdm_top_deep,setup_slack_ns,0.026339
fxdm_top_deep,synth_cells,2915
fxdm_top_deep,timed_endpoints,8622
fxdm_top_deep,wire_length_um,195823
