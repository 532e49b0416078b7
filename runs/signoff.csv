name,figure,value
galeras,bench_tile31_cycles,34076
galeras,cell_area_um2,4464.03
galeras,core_area_um2,94711.7
galeras,die_area_um2,95914.5
galeras,excepted_endpoints,2384
galeras,exceptions,8
galeras,hold_slack_ns,-0.018095
galeras,max_delays_ns,10.943
galeras,period_ns,0.943
galeras,power_mw,218.699
galeras,setup_slack_ns,0.042307
galeras,synth_cells,26215
galeras,timed_endpoints,22598
galeras,wire_length_um,342438
galeras_part,bench_tile31_cycles,34076
galeras_part,cell_area_um2,4673.79
galeras_part,core_area_um2,14808.6
galeras_part,die_area_um2,15349.8
galeras_part,excepted_endpoints,0
galeras_part,exceptions,2
galeras_part,hold_slack_ns,0.003973
galeras_part,period_ns,0.943
galeras_part,power_mw,40.8654
galeras_part,setup_slack_ns,0.056764
galeras_part,synth_cells,30384
galeras_part,timed_endpoints,21344
galeras_part,wire_length_um,177954
