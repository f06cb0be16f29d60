# cpr_tile, scan shift (ps, fF)

set period 10000

# Core clock at the shift rate
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode
# scan_en is held high for the whole shift, which opens every clock gate through its
# test enable and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The same 60/40 split as in functional mode, taken of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget [expr {0.6 * $period}]
set output_budget [expr {0.6 * $period}]

# Scan chains
set_input_delay {*}$outside -max $input_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports, which keep moving while the chains shift
set_input_delay {*}$outside -max $input_budget [get_ports {feed_* phase_* delay_* link_quadrant_in*}]
set_input_delay {*}$outside -min 0 [get_ports {feed_* phase_* delay_* link_quadrant_in*}]
set_output_delay {*}$outside -max $output_budget [get_ports {cost_out* link_quadrant_out* out_*}]
set_output_delay {*}$outside -min 0 [get_ports {cost_out* link_quadrant_out* out_*}]
