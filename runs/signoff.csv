name,figure,value
fmd,bench_station_msps,20.308
fmd,cell_area_um2,1.12225e+06
fmd,core_area_um2,3.58281e+06
fmd,die_area_um2,3.66699e+06
fmd,excepted_endpoints,5020
fmd,exceptions,24
fmd,hold_slack_ns,0.074232
fmd,max_delays_ns,7.3
fmd,period_ns,7.3
fmd,power_mw,80.6817
fmd,setup_slack_ns,0.028402
fmd,synth_cells,53453
fmd,timed_endpoints,44108
fmd,wire_length_um,5.42061e+06
