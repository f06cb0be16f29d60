# cpr_tile views for the top from the placed tile, for CI

set abstract_stage 4_place
source flow/tile/abstract.tcl
