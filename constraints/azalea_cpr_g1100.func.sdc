# azalea_cpr, functional mode, 1.1 GHz grade g1100 (ps, fF)

# Clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_en is held low in the functional mode, so every scan mux and clock
# gate test enable sits on its functional input.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports fec_*]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival apb_clk]

# Equalizer, west edge
set_input_delay {*}$core_edge -max 400 [get_ports eq_*]
set_input_delay {*}$core_edge -min 0 [get_ports eq_*]

# Frame synchronizer, notch edges
set_input_delay {*}$core_edge -max 450 [get_ports fs_*]
set_input_delay {*}$core_edge -min 0 [get_ports fs_*]

# FEC, south edge
set_output_delay {*}$core_edge -max 500 [get_ports fec_*]
set_output_delay {*}$core_edge -min 0 [get_ports fec_*]

# APB, southern arm
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan
# The specification budgets the scan pins in shift only. Each is tied here
# to the clock of its chain, and chain 16 runs on apb_clk.
set_input_delay {*}$core_edge 0 [get_ports scan_en]
for {set chain 0} {$chain <= 16} {incr chain} {
  set clock [expr {$chain < 16 ? "clk" : "apb_clk"}]
  set_input_delay -clock $clock 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay -clock $clock 0 [get_ports "scan_out\[$chain\]"]
}

# scan_en holds the scan inputs and outputs idle in this mode, so they are
# bounded by one core period like asynchronous pins, with no hold check.
set_max_delay -ignore_clock_latency 909 -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]
set_max_delay -ignore_clock_latency 909 -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]

# Resets
# Both resets are asynchronous and reach only their synchronizers, so they
# are bounded by one core period instead of a budget, with no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_presetn]
set_max_delay -ignore_clock_latency 909 -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# Crossings from apb_clk to clk
# Thresholds cross as held data under a synchronized toggle, and the APB
# reset crosses through its own synchronizer. One core period keeps the
# held data ahead of the request, and the two clocks have no phase relation
# for a hold check.
set_max_delay -ignore_clock_latency 909 -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# Crossings from clk to apb_clk
# Counter snapshots are held in the core domain until the APB side takes
# them, and the acknowledge and core reset cross through synchronizers.
# The same one-period bound applies, again without a hold check.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
