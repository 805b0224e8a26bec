name,figure,value
softshell_dce,bench_tile_cycles,4118
softshell_dce,cell_area_um2,9632.39
softshell_dce,core_area_um2,38046.2
softshell_dce,die_area_um2,40190.1
softshell_dce,excepted_endpoints,4
softshell_dce,exceptions,5
softshell_dce,hold_slack_ns,0.006667
softshell_dce,max_delays_ns,0.3
softshell_dce,period_ns,0.909
softshell_dce,power_mw,82.5864
softshell_dce,setup_slack_ns,0.029162
softshell_dce,synth_cells,50107
softshell_dce,timed_endpoints,78178
softshell_dce,wire_length_um,524422
