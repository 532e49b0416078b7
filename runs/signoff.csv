name,figure,value
galeras,bench_tile31_cycles,34076
galeras,cell_area_um2,4345.73
galeras,core_area_um2,94711.7
galeras,die_area_um2,95914.5
galeras,excepted_endpoints,2368
galeras,exceptions,8
galeras,hold_slack_ns,0.002654
galeras,max_delays_ns,10.943
galeras,period_ns,0.943
galeras,power_mw,220.269
galeras,setup_slack_ns,0.018371
galeras,synth_cells,26165
galeras,timed_endpoints,22608
galeras,wire_length_um,346753
galeras_eco,bench_tile31_clear_cycles,34076
galeras_eco,bench_tile31_cycles,33957
galeras_eco,cell_area_um2,4345.73
galeras_eco,core_area_um2,94711.7
galeras_eco,die_area_um2,95914.5
galeras_eco,excepted_endpoints,2368
galeras_eco,exceptions,8
galeras_eco,hold_slack_ns,0.002772
galeras_eco,max_delays_ns,10.943
galeras_eco,period_ns,0.943
galeras_eco,power_mw,223.41
galeras_eco,setup_slack_ns,0.018371
galeras_eco,synth_cells,26165
galeras_eco,timed_endpoints,22648
galeras_eco,wire_length_um,346753
galeras_metal,bench_tile31_cycles,34076
galeras_metal,cell_area_um2,4345.73
galeras_metal,core_area_um2,94711.7
galeras_metal,die_area_um2,95914.5
galeras_metal,excepted_endpoints,2376
galeras_metal,exceptions,8
galeras_metal,hold_slack_ns,0.002497
galeras_metal,max_delays_ns,10.943
galeras_metal,period_ns,0.943
galeras_metal,power_mw,220.275
galeras_metal,setup_slack_ns,0.018191
galeras_metal,synth_cells,26093
galeras_metal,timed_endpoints,22614
galeras_metal,wire_length_um,351487
galeras_part,bench_tile31_cycles,34076
galeras_part,cell_area_um2,4697.47
galeras_part,core_area_um2,14808.6
galeras_part,die_area_um2,15349.8
galeras_part,excepted_endpoints,0
galeras_part,exceptions,2
galeras_part,hold_slack_ns,0.005089
galeras_part,period_ns,0.943
galeras_part,power_mw,41.2718
galeras_part,setup_slack_ns,0.046329
galeras_part,synth_cells,30518
galeras_part,timed_endpoints,21360
galeras_part,wire_length_um,187114
galeras_part_eco,bench_tile31_clear_cycles,34076
galeras_part_eco,bench_tile31_cycles,33957
galeras_part_eco,cell_area_um2,4709.59
galeras_part_eco,core_area_um2,14808.6
galeras_part_eco,die_area_um2,15349.8
galeras_part_eco,excepted_endpoints,0
galeras_part_eco,exceptions,2
galeras_part_eco,hold_slack_ns,0.005361
galeras_part_eco,period_ns,0.943
galeras_part_eco,power_mw,42.0652
galeras_part_eco,setup_slack_ns,0.042333
galeras_part_eco,synth_cells,30829
galeras_part_eco,timed_endpoints,21444
galeras_part_eco,wire_length_um,187685
