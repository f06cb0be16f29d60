# cpr_tile, functional mode, 1.1 GHz grade g1100 (ps, fF)

set period 909

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode
# scan_en stays low in functional mode, so the scan muxes and the clock gates' test
# enables are static here. Shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Every tile port faces a top register or a top buffer across the channel.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Both sides of every tile port are registers. The top's register and its wire across
# the channel take 60% of the period, the tile's pin-to-register path the other 40%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget [expr {0.6 * $period}]
set output_budget [expr {0.6 * $period}]

# Feeder: advance and test symbols
set_input_delay {*}$outside -max $input_budget [get_ports feed_*]
set_input_delay {*}$outside -min 0 [get_ports feed_*]

# Costs to the center
set_output_delay {*}$outside -max $output_budget [get_ports cost_out*]
set_output_delay {*}$outside -min 0 [get_ports cost_out*]

# Phases and delayed lanes from the center and the SRAM hub
set_input_delay {*}$outside -max $input_budget [get_ports {phase_* delay_*}]
set_input_delay {*}$outside -min 0 [get_ports {phase_* delay_*}]

# Neighbor link
set_input_delay {*}$outside -max $input_budget [get_ports link_quadrant_in*]
set_input_delay {*}$outside -min 0 [get_ports link_quadrant_in*]
set_output_delay {*}$outside -max $output_budget [get_ports link_quadrant_out*]
set_output_delay {*}$outside -min 0 [get_ports link_quadrant_out*]

# Derotated lanes to the output stage
set_output_delay {*}$outside -max $output_budget [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# Scan chains
# The chains carry no data while scan_en is low, but their flops still time SI and
# drive scan_out, so the ports keep the same budget here and no input goes untimed.
set_input_delay {*}$outside -max $input_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
