# azalea_cpr settings of the 1.1 GHz grade g1100

# Routing
# The grade's repair leaves one more wire on M3 in the west strip under tile
# 1's south-west corner, where release 1.2 filled the adjusted M3 capacity
# exactly, so the grade's global route takes M3's tracks as they are. Every
# edge that went over by one track had free tracks.
set global_route_adjustments {M2 0 M3 0 M4 0 M5 0.05 M6 0 M7 0}

# Spare cells
# The grade's route-stage repair put a slew buffer in spine A beside the
# notch, 32.9 um from the nearest spare, where the cover had found no cell.
# The spine bands count for the reach on a grid of this step (um). A cell
# lies within one step (Manhattan) of a grid point, so the step is the margin
# between the cover's radius and the 25 um reach: at 10 um a later buffer
# still stood 25.03 um from a spare.
set spare_spine_step 3.0
