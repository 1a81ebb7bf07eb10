name,figure,value
fmd,bench_station_msps,20.308
fmd,cell_area_um2,1.19978e+06
fmd,core_area_um2,3.58281e+06
fmd,die_area_um2,3.66699e+06
fmd,excepted_endpoints,9852
fmd,exceptions,24
fmd,hold_slack_ns,0.029243
fmd,max_delays_ns,7.3
fmd,period_ns,7.3
fmd,power_mw,46.6268
fmd,setup_slack_ns,0.411337
fmd,synth_cells,46057
fmd,timed_endpoints,50017
fmd,wire_length_um,5.31252e+06
fmd_revb,bench_station_msps,20.308
fmd_revb,cell_area_um2,1.19995e+06
fmd_revb,core_area_um2,3.58281e+06
fmd_revb,die_area_um2,3.66699e+06
fmd_revb,excepted_endpoints,9852
fmd_revb,exceptions,24
fmd_revb,hold_slack_ns,0.029243
fmd_revb,max_delays_ns,7.3
fmd_revb,period_ns,7.3
fmd_revb,power_mw,46.6343
fmd_revb,setup_slack_ns,0.371909
fmd_revb,synth_cells,46057
fmd_revb,timed_endpoints,50017
fmd_revb,wire_length_um,5.35791e+06
