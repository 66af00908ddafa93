name,figure,value
aut_limb,bench_bist_cycles,10251
aut_limb,bench_cycles_per_ciphertext,256
aut_limb,bench_latency_cycles,10
aut_limb,bench_virus_from_ns,425
aut_limb,bench_virus_to_ns,5007
aut_limb,cell_area_um2,3393.89
aut_limb,core_area_um2,29606.1
aut_limb,die_area_um2,30409.7
aut_limb,excepted_endpoints,0
aut_limb,exceptions,2
aut_limb,hold_slack_ns,0.012486
aut_limb,period_ns,0.943
aut_limb,power_mw,73.8949
aut_limb,setup_slack_ns,0.057989
aut_limb,synth_cells,17200
aut_limb,timed_endpoints,17908
aut_limb,wire_length_um,309707
aut_top,bench_bist_cycles,10251
aut_top,bench_cycles_per_ciphertext,256
aut_top,bench_latency_cycles,10
aut_top,bench_virus_from_ns,425
aut_top,bench_virus_to_ns,5007
aut_top,cell_area_um2,6202.07
aut_top,core_area_um2,248485
aut_top,die_area_um2,251084
aut_top,excepted_endpoints,16400
aut_top,exceptions,18
aut_top,hold_slack_ns,0.009696
aut_top,max_delays_ns,10.943
aut_top,period_ns,0.943
aut_top,power_mw,484.266
aut_top,setup_slack_ns,0.016042
aut_top,synth_cells,19341
aut_top,timed_endpoints,44914
aut_top,wire_length_um,565877
