name,figure,value
mscg_tile,bench_elements_per_cycle,1
mscg_tile,bench_recursion_cycles,49
mscg_tile,cell_area_um2,3728.22
mscg_tile,core_area_um2,6139.35
mscg_tile,die_area_um2,6497.17
mscg_tile,excepted_endpoints,0
mscg_tile,exceptions,2
mscg_tile,hold_slack_ns,0.008329
mscg_tile,period_ns,1
mscg_tile,power_mw,15.2303
mscg_tile,setup_slack_ns,0.015845
mscg_tile,synth_cells,27213
mscg_tile,timed_endpoints,9955
mscg_tile,wire_length_um,114078
yapok_mscg,bench_elements_per_cycle,1
yapok_mscg,bench_recursion_cycles,49
yapok_mscg,cell_area_um2,7967.65
yapok_mscg,core_area_um2,116867
yapok_mscg,die_area_um2,118355
yapok_mscg,excepted_endpoints,7135
yapok_mscg,exceptions,13
yapok_mscg,hold_slack_ns,0.004168
yapok_mscg,max_delays_ns,0.909
yapok_mscg,period_ns,1
yapok_mscg,power_mw,448.944
yapok_mscg,setup_slack_ns,0.008555
yapok_mscg,synth_cells,33516
yapok_mscg,timed_endpoints,47442
yapok_mscg,wire_length_um,704648
