name,figure,value
rfi_engine,bench_update_cycles,45308
rfi_engine,cell_area_um2,1.57154e+06
rfi_engine,core_area_um2,5.66663e+06
rfi_engine,die_area_um2,5.73145e+06
rfi_engine,excepted_endpoints,76
rfi_engine,exceptions,16
rfi_engine,hold_slack_ns,0.041221
rfi_engine,max_delays_ns,7
rfi_engine,period_ns,7.352
rfi_engine,power_mw,145.119
rfi_engine,setup_slack_ns,0.277041
rfi_engine,synth_cells,94445
rfi_engine,timed_endpoints,45895
rfi_engine,wire_length_um,5.32134e+06
rfi_engine_revb,bench_update_cycles,45308
rfi_engine_revb,cell_area_um2,1.59839e+06
rfi_engine_revb,core_area_um2,5.66663e+06
rfi_engine_revb,die_area_um2,5.73145e+06
rfi_engine_revb,excepted_endpoints,68
rfi_engine_revb,exceptions,16
rfi_engine_revb,hold_slack_ns,0.029197
rfi_engine_revb,max_delays_ns,7
rfi_engine_revb,period_ns,7.352
rfi_engine_revb,power_mw,147.098
rfi_engine_revb,setup_slack_ns,0.503259
rfi_engine_revb,synth_cells,94444
rfi_engine_revb,timed_endpoints,45871
rfi_engine_revb,wire_length_um,5.45229e+06
rfi_engine_revb_before,hold_slack_ns,0.021221
rfi_engine_revb_before,period_ns,7.352
rfi_engine_revb_before,setup_slack_ns,0.277041
