name,figure,value
fxdm_demux,bench_client_gblocks_per_s,12.4994
fxdm_demux,bench_latency_cycles,17
fxdm_demux,cell_area_um2,3960.67
fxdm_demux,core_area_um2,10773.9
fxdm_demux,die_area_um2,11257.7
fxdm_demux,excepted_endpoints,0
fxdm_demux,exceptions,2
fxdm_demux,hold_slack_ns,0.011912
fxdm_demux,period_ns,0.96
fxdm_demux,power_mw,26.8952
fxdm_demux,setup_slack_ns,0.032096
fxdm_demux,synth_cells,17495
fxdm_demux,timed_endpoints,27360
fxdm_demux,wire_length_um,227445
fxdm_member,bench_client_gblocks_per_s,12.4994
fxdm_member,bench_latency_cycles,17
fxdm_member,cell_area_um2,2906.28
fxdm_member,core_area_um2,10746.9
fxdm_member,die_area_um2,11199.7
fxdm_member,excepted_endpoints,0
fxdm_member,exceptions,2
fxdm_member,hold_slack_ns,0.011259
fxdm_member,period_ns,0.96
fxdm_member,power_mw,38.1359
fxdm_member,setup_slack_ns,0.045782
fxdm_member,synth_cells,14228
fxdm_member,timed_endpoints,15254
fxdm_member,wire_length_um,182048
fxdm_top-base,bench_client_gblocks_per_s,12.4994
fxdm_top-base,bench_latency_cycles,17
fxdm_top-base,cell_area_um2,1290.67
fxdm_top-base,core_area_um2,94925.4
fxdm_top-base,die_area_um2,95290.9
fxdm_top-base,excepted_endpoints,440
fxdm_top-base,exceptions,14
fxdm_top-base,hold_slack_ns,0.013542
fxdm_top-base,max_delays_ns,0.96
fxdm_top-base,period_ns,0.96
fxdm_top-base,power_mw,183.109
fxdm_top-base,setup_slack_ns,0.099213
fxdm_top-base,synth_cells,2694
fxdm_top-base,timed_endpoints,8424
fxdm_top-base,wire_length_um,182358
fxdm_top-eco,bench_client_gblocks_per_s,12.4994
fxdm_top-eco,bench_latency_cycles,17
fxdm_top-eco,cell_area_um2,1308.34
fxdm_top-eco,cells_moved_pct,0
fxdm_top-eco,core_area_um2,94925.4
fxdm_top-eco,die_area_um2,95290.9
fxdm_top-eco,excepted_endpoints,440
fxdm_top-eco,exceptions,14
fxdm_top-eco,hold_slack_ns,0.011854
fxdm_top-eco,max_delays_ns,0.96
fxdm_top-eco,period_ns,0.96
fxdm_top-eco,power_mw,182.635
fxdm_top-eco,setup_slack_ns,0.102704
fxdm_top-eco,synth_cells,2817
fxdm_top-eco,timed_endpoints,8486
fxdm_top-eco,wire_length_um,185226
