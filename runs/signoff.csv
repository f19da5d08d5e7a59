name,figure,value
trb,bench_capture_frames,6061
trb,bench_capture_lost_frames,0
trb,bench_compress_rate_pct,100
trb,cell_area_um2,3152.87
trb,core_area_um2,115460
trb,die_area_um2,117013
trb,excepted_endpoints,132
trb,exceptions,10
trb,hold_slack_ns,0.009924
trb,max_delays_ns,1.743
trb,period_ns,0.943
trb,power_mw,309.85
trb,setup_slack_ns,0.018733
trb,synth_cells,19297
trb,timed_endpoints,16846
trb,wire_length_um,365145
trb_channel,bench_capture_frames,6061
trb_channel,bench_capture_lost_frames,0
trb_channel,bench_compress_rate_pct,100
trb_channel,cell_area_um2,4176.56
trb_channel,core_area_um2,18082.7
trb_channel,die_area_um2,18915.4
trb_channel,excepted_endpoints,92
trb_channel,exceptions,10
trb_channel,hold_slack_ns,0.012285
trb_channel,max_delays_ns,1.8
trb_channel,period_ns,0.943
trb_channel,power_mw,64.5174
trb_channel,setup_slack_ns,0.044131
trb_channel,synth_cells,26635
trb_channel,timed_endpoints,21050
trb_channel,wire_length_um,234922
