name,figure,value
fxdm_demux,bench_client_gblocks_per_s,12.4994
fxdm_demux,bench_latency_cycles,17
fxdm_demux,cell_area_um2,3305.69
fxdm_demux,core_area_um2,9882.79
fxdm_demux,die_area_um2,10353.8
fxdm_demux,excepted_endpoints,0
fxdm_demux,exceptions,2
fxdm_demux,hold_slack_ns,0.005917
fxdm_demux,period_ns,0.96
fxdm_demux,power_mw,27.0579
fxdm_demux,setup_slack_ns,0.058333
fxdm_demux,synth_cells,15490
fxdm_demux,timed_endpoints,24024
fxdm_demux,wire_length_um,213476
