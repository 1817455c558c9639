name,figure,value
selayar_pme,bench_copy_cycles_per_line,3.829
selayar_pme,cell_area_um2,9172.09
selayar_pme,core_area_um2,32652.1
selayar_pme,die_area_um2,34334.8
selayar_pme,excepted_endpoints,1402
selayar_pme,exceptions,32
selayar_pme,hold_slack_ns,-0.130537
selayar_pme,max_delays_ns,0.8
selayar_pme,period_ns,1
selayar_pme,setup_slack_ns,-0.837806
selayar_pme,synth_cells,52506
selayar_pme,timed_endpoints,83550
selayar_pme,wire_length_um,831437
