# azalea_cpr settings of the 1.1 GHz grade g1100

# Routing
# The grade's repair leaves one more wire on M3 in the west strip under tile
# 1's south-west corner, where release 1.2 filled the adjusted M3 capacity
# exactly, so the grade's global route takes M3's tracks as they are. Every
# edge that went over by one track had free tracks.
set global_route_adjustments {M2 0 M3 0 M4 0 M5 0.05 M6 0 M7 0}
