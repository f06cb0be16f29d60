# cpr_tile settings of the 1.1 GHz grade g1100

# Pins
# The grade's tile has release 1.2's pins, from its LEF.
set pin_places flow/tile/release_1_2_pins.txt
