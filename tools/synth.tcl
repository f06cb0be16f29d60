# Synthesis of one level at the slow corner, with gatesyn
# Settings come from the environment that tools/tools.mk sets up.

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out/reports

# Libraries and wires
# Macros' libraries come last, since the first library sets the units.
foreach lib [concat $::env(LIBS_SS) $::env(EXTRA_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_lef $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS)
flow_source $::env(RC_TCL)
set_thread_count $::env(THREADS)

# Sources
foreach module $::env(BLACKBOXES) {
    read_rtl -blackbox $module
}
read_rtl -top $top -no_translate_off {*}$::env(DESIGN_FILES)

# Registers
# Registers are kept one for one with the RTL, constant and equal ones too, so that
# the sign-off's register-by-register comparison finds each of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high "$::env(TIE_HIGH) H" -low "$::env(TIE_LOW) L"

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -stages $out/stages

# Reports
report_results > $out/reports/results.rpt
report_estimate -path_count 20 > $out/reports/estimate.rpt
report_cell_usage > $out/reports/cells.rpt
report_checks -path_count 10 > $out/reports/checks.rpt
report_wns > $out/reports/wns.rpt
report_tns > $out/reports/tns.rpt

write_netlist $out/$top.v
