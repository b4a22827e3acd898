name,figure,value
cckrx,bench_cmac_gps,5.6306
cckrx,bench_cycles,243071
cckrx,bench_fullband_beats_per_ns,0.14299
cckrx,bench_fullband_cmac_gps,4.5756
cckrx,bench_fullband_end_ns,209975
cckrx,bench_fullband_start_ns,417.9
cckrx,bench_saturation_end_ns,215388
cckrx,bench_saturation_start_ns,211836
cckrx,cell_area_um2,21881.3
cckrx,core_area_um2,59700.1
cckrx,die_area_um2,61847.9
cckrx,excepted_endpoints,362
cckrx,exceptions,14
cckrx,hold_slack_ns,0.017162
cckrx,max_delays_ns,12.6667
cckrx,period_ns,0.888889
cckrx,power_mw,94.2067
cckrx,setup_slack_ns,0.03008
cckrx,synth_cells,106501
cckrx,timed_endpoints,126339
cckrx,wire_length_um,1.1214e+06
cckrx-1.1,bench_cmac_gps,5.6306
cckrx-1.1,bench_cycles,243071
cckrx-1.1,bench_fullband_beats_per_ns,0.14299
cckrx-1.1,bench_fullband_cmac_gps,4.5756
cckrx-1.1,bench_fullband_end_ns,209975
cckrx-1.1,bench_fullband_start_ns,417.9
cckrx-1.1,bench_saturation_end_ns,215388
cckrx-1.1,bench_saturation_start_ns,211836
cckrx-1.1,cell_area_um2,21783.6
cckrx-1.1,core_area_um2,59700.1
cckrx-1.1,die_area_um2,61847.9
cckrx-1.1,excepted_endpoints,362
cckrx-1.1,exceptions,14
cckrx-1.1,hold_slack_ns,0.018801
cckrx-1.1,max_delays_ns,12.6667
cckrx-1.1,period_ns,0.888889
cckrx-1.1,power_mw,93.9899
cckrx-1.1,setup_slack_ns,0.021973
cckrx-1.1,synth_cells,105281
cckrx-1.1,timed_endpoints,125867
cckrx-1.1,wire_length_um,1.10733e+06
