Mutants and their survivors
===========================

The sign-off command draws mutants of the RTL and runs the testbench on each
(``make top-function`` and ``make tile-function``, the same steps as CI). Both
levels pass the bars. The first draw left five survivors, two of which a
better test now catches.

===  ==========  =======================================================  ===========================
#    Level       Mutant                                                   Outcome
===  ==========  =======================================================  ===========================
0    tile        ``g_lane[5].u_derotator.v[3]`` inverted in the test      caught after the clipped
                 whether a negative coordinate rounds to zero             case gained exact rounding
                                                                          ties on every lane
107  top         ``u_pilot_check.phase_origin[9]`` stuck at 0             caught after the clipped
                                                                          case gained a missing
                                                                          pilot at every index
9    top         ``u_feeder.reset_n`` stuck at 1                          survives, not observable
92   top         ``u_tile_0.tile_rst_n`` stuck at 1                       survives, not observable
97   tile        ``tile_rst_n`` stuck at 1, and two more in the same      survive, not observable
     (and        clock gate enable (``!tile_rst_n`` in
     101, 106)   ``feed_advance || !tile_rst_n``)
===  ==========  =======================================================  ===========================

The feeder and the tile hold no state that has a reset value. Their reset
only opens their clock gate during a reset, as every unit's gate does, so
that a synchronous reset reaches the gated registers (DR-2). With no reset
value behind those gates, the registers capture whatever their inputs carry
during the reset, and every output that depends on them is loaded only for
real vectors after it. No stimulus can therefore tell these mutants apart
from the design, and no test is written for them. The design is left as it
is, since the rule is applied alike to every gated unit.
