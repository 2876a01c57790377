name,figure,value
coucal_ha-a0,bench_cycles,35946
coucal_ha-a0,bench_lookups_per_cycle,0.898
coucal_ha-a0,cell_area_um2,9001.21
coucal_ha-a0,core_area_um2,28175.6
coucal_ha-a0,die_area_um2,28926.7
coucal_ha-a0,excepted_endpoints,4498
coucal_ha-a0,exceptions,18
coucal_ha-a0,hold_slack_ns,0.001587
coucal_ha-a0,max_delays_ns,16.176
coucal_ha-a0,period_ns,1.176
coucal_ha-a0,power_mw,60.4059
coucal_ha-a0,setup_slack_ns,0.005372
coucal_ha-a0,synth_cells,55006
coucal_ha-a0,timed_endpoints,40808
coucal_ha-a0,wire_length_um,738502
