name,figure,value
fmd,bench_station_msps,20.308
fmd,cell_area_um2,1.20109e+06
fmd,core_area_um2,3.58281e+06
fmd,die_area_um2,3.66699e+06
fmd,excepted_endpoints,9838
fmd,exceptions,24
fmd,hold_slack_ns,0.031905
fmd,max_delays_ns,7.3
fmd,period_ns,7.3
fmd,power_mw,46.6002
fmd,setup_slack_ns,0.705712
fmd,synth_cells,46189
fmd,timed_endpoints,50113
fmd,wire_length_um,5.10546e+06
fmd_compact,bench_station_msps,20.308
fmd_compact,cell_area_um2,1.27011e+06
fmd_compact,core_area_um2,2.92319e+06
fmd_compact,die_area_um2,2.99935e+06
fmd_compact,excepted_endpoints,10106
fmd_compact,exceptions,24
fmd_compact,hold_slack_ns,0.05087
fmd_compact,max_delays_ns,7.3
fmd_compact,period_ns,7.3
fmd_compact,power_mw,47.9888
fmd_compact,setup_slack_ns,0.350375
fmd_compact,synth_cells,46247
fmd_compact,timed_endpoints,50048
fmd_compact,wire_length_um,5.40689e+06
fmd_compact_revb,bench_station_msps,20.308
fmd_compact_revb,cell_area_um2,1.27021e+06
fmd_compact_revb,core_area_um2,2.92319e+06
fmd_compact_revb,die_area_um2,2.99935e+06
fmd_compact_revb,excepted_endpoints,10106
fmd_compact_revb,exceptions,24
fmd_compact_revb,hold_slack_ns,0.05087
fmd_compact_revb,max_delays_ns,7.3
fmd_compact_revb,period_ns,7.3
fmd_compact_revb,power_mw,48.0059
fmd_compact_revb,setup_slack_ns,0.350375
fmd_compact_revb,synth_cells,46247
fmd_compact_revb,timed_endpoints,50048
fmd_compact_revb,wire_length_um,5.45115e+06
fmd_revb,bench_station_msps,20.308
fmd_revb,cell_area_um2,1.20119e+06
fmd_revb,core_area_um2,3.58281e+06
fmd_revb,die_area_um2,3.66699e+06
fmd_revb,excepted_endpoints,9838
fmd_revb,exceptions,24
fmd_revb,hold_slack_ns,0.031905
fmd_revb,max_delays_ns,7.3
fmd_revb,period_ns,7.3
fmd_revb,power_mw,46.6193
fmd_revb,setup_slack_ns,0.705712
fmd_revb,synth_cells,46189
fmd_revb,timed_endpoints,50113
fmd_revb,wire_length_um,5.15104e+06
fmd_revb_v12,bench_station_msps,20.308
fmd_revb_v12,cell_area_um2,1.20122e+06
fmd_revb_v12,core_area_um2,3.58281e+06
fmd_revb_v12,die_area_um2,3.66699e+06
fmd_revb_v12,excepted_endpoints,9838
fmd_revb_v12,exceptions,24
fmd_revb_v12,hold_slack_ns,0.03191
fmd_revb_v12,max_delays_ns,7.3
fmd_revb_v12,period_ns,7.3
fmd_revb_v12,power_mw,46.6201
fmd_revb_v12,setup_slack_ns,0.705712
fmd_revb_v12,synth_cells,46229
fmd_revb_v12,timed_endpoints,50113
fmd_revb_v12,wire_length_um,5.15164e+06
fmd_v12,bench_station_msps,20.308
fmd_v12,cell_area_um2,1.20111e+06
fmd_v12,core_area_um2,3.58281e+06
fmd_v12,die_area_um2,3.66699e+06
fmd_v12,excepted_endpoints,9838
fmd_v12,exceptions,24
fmd_v12,hold_slack_ns,0.031924
fmd_v12,max_delays_ns,7.3
fmd_v12,period_ns,7.3
fmd_v12,power_mw,46.6007
fmd_v12,setup_slack_ns,0.705712
fmd_v12,synth_cells,46229
fmd_v12,timed_endpoints,50113
fmd_v12,wire_length_um,5.10605e+06
