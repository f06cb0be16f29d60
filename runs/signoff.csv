name,figure,value
azalea_cpr,bench_latency_cycles,23
azalea_cpr,bench_symbols_per_cycle,64
azalea_cpr,cell_area_um2,9555.08
azalea_cpr,core_area_um2,142884
azalea_cpr,die_area_um2,144522
azalea_cpr,excepted_endpoints,224
azalea_cpr,exceptions,22
azalea_cpr,hold_slack_ns,0.004918
azalea_cpr,max_delays_ns,1
azalea_cpr,period_ns,1
azalea_cpr,power_mw,156.68
azalea_cpr,setup_slack_ns,0.03807
azalea_cpr,synth_cells,44967
azalea_cpr,timed_endpoints,65294
azalea_cpr,wire_length_um,1.36272e+06
azalea_cpr_g1100,bench_latency_cycles,23
azalea_cpr_g1100,bench_symbols_per_cycle,64
azalea_cpr_g1100,cell_area_um2,9654.63
azalea_cpr_g1100,core_area_um2,142884
azalea_cpr_g1100,die_area_um2,144522
azalea_cpr_g1100,excepted_endpoints,224
azalea_cpr_g1100,exceptions,22
azalea_cpr_g1100,hold_slack_ns,0.00727
azalea_cpr_g1100,max_delays_ns,0.909
azalea_cpr_g1100,period_ns,0.909
azalea_cpr_g1100,power_mw,171.156
azalea_cpr_g1100,setup_slack_ns,0.039245
azalea_cpr_g1100,synth_cells,45168
azalea_cpr_g1100,timed_endpoints,65294
azalea_cpr_g1100,wire_length_um,1.37176e+06
cpr_tile,bench_latency_cycles,23
cpr_tile,bench_symbols_per_cycle,64
cpr_tile,cell_area_um2,2642.96
cpr_tile,core_area_um2,4003.08
cpr_tile,die_area_um2,4281.15
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,2
cpr_tile,hold_slack_ns,0.007184
cpr_tile,period_ns,1
cpr_tile,power_mw,8.36831
cpr_tile,setup_slack_ns,0.062814
cpr_tile,synth_cells,17962
cpr_tile,timed_endpoints,9110
cpr_tile,wire_length_um,75628.6
cpr_tile_g1100,bench_latency_cycles,23
cpr_tile_g1100,bench_symbols_per_cycle,64
cpr_tile_g1100,cell_area_um2,2661.1
cpr_tile_g1100,core_area_um2,4003.08
cpr_tile_g1100,die_area_um2,4281.15
cpr_tile_g1100,excepted_endpoints,0
cpr_tile_g1100,exceptions,2
cpr_tile_g1100,hold_slack_ns,0.008253
cpr_tile_g1100,period_ns,0.909
cpr_tile_g1100,power_mw,9.15
cpr_tile_g1100,setup_slack_ns,0.040833
cpr_tile_g1100,synth_cells,17962
cpr_tile_g1100,timed_endpoints,9110
cpr_tile_g1100,wire_length_um,77186.9
