name,figure,value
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
