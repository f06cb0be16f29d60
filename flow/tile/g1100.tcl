# cpr_tile settings of the 1.1 GHz grade g1100

# Pins
# The grade's tile has release 1.2's pins, from its LEF.
set pin_places flow/tile/release_1_2_pins.txt

# Clock tree
# The tile's tree grew from 175 to 197 ps in release 1.2 because the tree
# builder's topology swings with small register moves. Legalizing the spares
# moved 229 registers by up to 1.6 um, and the builder then put the gate's
# first buffer 15 to 18 um from the gate, under a wider trunk. The spares
# themselves play no part: with them deleted the tree is the same. The skew
# limit of 30 ps was all taken by the margin that the builder keeps for the
# input registers' 30 ps lead, so it had no room to choose its topology. With
# the 47 ps that it asks for, and leaves of 22 registers, the grade's tile
# reads 179.2 ps at SS against 190.2 ps, and the skew among its other
# registers stays at 6.4 ps against the 30 ps budget.
set cts_max_skew 47
set cts_cluster_size 22
