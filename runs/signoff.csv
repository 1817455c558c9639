name,figure,value
selayar_pme,bench_commits,32
selayar_pme,bench_copy_cycles_per_line,3.829
selayar_pme,bench_host_reads_after_commit,253
selayar_pme,bench_pages_migrated,32
selayar_pme,bench_power_from_ns,1572.5
selayar_pme,bench_power_to_ns,3276.5
selayar_pme,cell_area_um2,9651.64
selayar_pme,core_area_um2,32652.1
selayar_pme,die_area_um2,34334.8
selayar_pme,excepted_endpoints,1354
selayar_pme,exceptions,30
selayar_pme,hold_slack_ns,0.004457
selayar_pme,max_delays_ns,0.8
selayar_pme,period_ns,1
selayar_pme,power_mw,88.14
selayar_pme,setup_slack_ns,0.014789
selayar_pme,synth_cells,52270
selayar_pme,timed_endpoints,83538
selayar_pme,wire_length_um,850224
