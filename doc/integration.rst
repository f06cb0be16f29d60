Integration notes
=================

Azalea-CPR is delivered as one hard macro, ``azalea_cpr``, which the DSP
places once for each polarization. The macro is an L: a square bounding box
of 380.16 um with its north-east quarter left to the frame synchronizer. This
page says what the integrator receives and what the macro expects from its
surroundings. The function and the ports are defined in the *Azalea-CPR
specification* and the *Azalea-CPR interface*.

Outline
-------

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bounding box                380.16 um x 380.16 um, origin at the south-west corner
Notch                       x from 190.08 to 380.16 um, y from 190.08 to 380.16 um
Routing layers used         M1 to M7 for signals; M8 and M9 for the supply mesh
Supply nets                 ``VDD`` and ``VSS``, pins on M9 (and M8) over the L
==========================  ====================================================

The kit's technology LEF has no overlap layer, so the LEF cannot describe an L
as its outline. The LEF gives the bounding box as the macro's size, and it
covers the notch with nothing: no pin, no obstruction and no shape lies in
it, on any layer. The integrator must therefore treat the notch as free area
and place the frame synchronizer there. In the GDS the notch is empty too.
Inside the L every layer from M1 to M9 is obstructed in the LEF.

Pins
----

=============================  =================================================
Edge                           Ports
=============================  =================================================
West                           ``eq_valid``, ``eq_symbol_i``, ``eq_symbol_q``;
                               lanes 0 to 31 on the northern half
South                          every ``fec_`` port; lanes 0 to 31 on the
                               western half
Notch edges                    ``fs_pilot_valid``, ``fs_pilot_lane``,
                               ``fs_pilot_quadrant``, and ``clk`` beside the
                               inner corner
Southern arm, east edge        ``apb_``, ``scan_`` and ``rst_n``
=============================  =================================================

Timing
------

The macro was closed with the budgets below, counted from the mean arrival of
the clock at its port registers. The timing models (SS and FF Liberty) carry
the macro's own clock insertion delay, so the DSP's tree should feed the
``clk`` pin as it feeds other registers.

=======================  ===========================================
Interface                Budget
=======================  ===========================================
``eq_`` inputs           400 ps of the 1 ns cycle outside the macro
``fs_`` inputs           450 ps outside
``fec_`` outputs         500 ps outside, 10 fF load
APB                      5 ns of the 10 ns ``apb_pclk`` cycle outside
Scan (shift mode only)   3 ns of the 10 ns cycle outside
=======================  ===========================================

``apb_pclk`` is asynchronous to ``clk``. ``rst_n`` and ``apb_presetn`` are
asynchronous and are synchronized inside. Both clocks must run for a reset to
take effect, since every flip-flop resets synchronously.

Power
-----

The static drop of each rail is held to 3% of the supply from the macro's
supply pins to every cell, shared as 1.5% in the top's grid and 1.5% inside
the tiles, since the two drops add. Each SRAM is counted at 2.5 mW. The DSP's
own grid must feed the macro's pins with its own drop on top of that.

The supply pins are the macro's M9 straps, 1.6 um wide on a 21.6 um pitch
for each rail, running north to south over the whole L except the notch. The
sign-off feeds them along their full length, so the DSP's grid should reach
every strap. The top's own M8 mesh below them runs east to west at 10.8 um.
