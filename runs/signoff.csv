name,figure,value
fseq_channel,bench_cycles,46516
fseq_channel,bench_read_latency_cycles,9
fseq_channel,bench_sector_cycles,267
fseq_channel,cell_area_um2,445012
fseq_channel,core_area_um2,925431
fseq_channel,die_area_um2,949404
fseq_channel,excepted_endpoints,0
fseq_channel,exceptions,4
fseq_channel,hold_slack_ns,0.038501
fseq_channel,period_ns,8.695
fseq_channel,power_mw,21.644
fseq_channel,setup_slack_ns,0.037726
fseq_channel,synth_cells,17338
fseq_channel,timed_endpoints,23162
fseq_channel,wire_length_um,1.62293e+06
fseq_top,bench_cycles,46516
fseq_top,bench_read_latency_cycles,9
fseq_top,bench_sector_cycles,267
fseq_top,cell_area_um2,1.6082e+06
fseq_top,core_area_um2,8.657e+06
fseq_top,die_area_um2,8.90528e+06
fseq_top,excepted_endpoints,25167
fseq_top,exceptions,15
fseq_top,hold_slack_ns,0.031229
fseq_top,max_delays_ns,33.39
fseq_top,period_ns,8.695
fseq_top,power_mw,145.992
fseq_top,setup_slack_ns,-1.23387
fseq_top,synth_cells,40637
fseq_top,timed_endpoints,72948
fseq_top,wire_length_um,8.76421e+06
