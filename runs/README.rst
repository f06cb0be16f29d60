Runs
====

Each row is one run of the flow that decided something. Slacks are at the slow
corner with 5% derates and the specification's uncertainty. Until the clock
tree is built they use ideal clocks, and until routing they use placement
estimates. A dash marks a figure that the stage reached can't give.

==================  ==========  ===========  ========  ========  ========  ========  =====  =========  ==============================
Run                 Level       Stage        WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area       Record
                                                                 (ps)                          (um2)
==================  ==========  ===========  ========  ========  ========  ========  =====  =========  ==============================
tile synth 1        cpr_tile    synthesis    -45.3     -1052     -         -         -      2,051.7    cpr_tile_synth_1.rst
tile place 1        cpr_tile    placement    -9.9      -9.9      +6.4      -         -      2,284      cpr_tile_place_1.rst
tile early 1        cpr_tile    placement    -         -         -         -         -      -          cpr_tile_early_1.rst
tile synth 2        cpr_tile    synthesis    -42.6     -1464     -         -         -      2,334.8    cpr_tile_place_2.rst
tile place 2        cpr_tile    placement    +56.3     0         +6.4      -         -      2,602      cpr_tile_place_2.rst
==================  ==========  ===========  ========  ========  ========  ========  =====  =========  ==============================

Runs 1 are at ``NUM_PHASES`` = 16 and runs 2 at 20. The synthesis slacks come
from its timing report with ideal wires sized by fanout. By the layout
estimate both netlists met the clock, with 1 and 2 ps to spare.
