name,figure,value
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
