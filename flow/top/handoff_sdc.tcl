# azalea_cpr constraints of one mode for the hand-off, with the budgets' reference registers resolved

source flow/common/setup.tcl
source flow/common/stages.tcl
source flow/top/settings.tcl

# The budgets count from the mean clock arrival, which the SDC finds through
# a helper of the sign-off installation. Writing the SDC back out from the
# routed database replaces each call with the register it chose, so the
# integrator's copy needs no such helper. The corners are those of the final
# stage, which chose the reference registers of the functional mode the same way.
set mode $::env(HANDOFF_MODE)
set source [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]

load_corners 7_final {SS TT FF}
read_built_constraints $source
write_sdc $build/8_$mode.sdc
