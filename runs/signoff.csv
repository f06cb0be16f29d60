name,figure,value
azalea_cpr,bench_latency_cycles,23
azalea_cpr,bench_symbols_per_cycle,64
azalea_cpr,cell_area_um2,10313.9
azalea_cpr,core_area_um2,142884
azalea_cpr,die_area_um2,144522
azalea_cpr,excepted_endpoints,224
azalea_cpr,exceptions,22
azalea_cpr,hold_slack_ns,0.013102
azalea_cpr,max_delays_ns,1
azalea_cpr,period_ns,1
azalea_cpr,power_mw,169.518
azalea_cpr,setup_slack_ns,0.081709
azalea_cpr,synth_cells,45176
azalea_cpr,timed_endpoints,65318
azalea_cpr,wire_length_um,1.38596e+06
cpr_tile,bench_latency_cycles,23
cpr_tile,bench_symbols_per_cycle,64
cpr_tile,cell_area_um2,2639.05
cpr_tile,core_area_um2,4003.08
cpr_tile,die_area_um2,4281.15
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,2
cpr_tile,hold_slack_ns,0.009997
cpr_tile,period_ns,1
cpr_tile,power_mw,9.42775
cpr_tile,setup_slack_ns,0.040821
cpr_tile,synth_cells,17745
cpr_tile,timed_endpoints,9114
cpr_tile,wire_length_um,76482.8
