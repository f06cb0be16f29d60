cpr_tile from placement to GDS
==============================

The placed tile (run "tile place 2") went through the clock tree, routing and
the final stage to a merged GDS, and the views for the top were written from
the routed tile. The sign-off passed every check of the first layout but
``record``, since ``runs/signoff.csv`` had no row for the tile yet. A second
run with ``--record`` wrote that row, and a third, plain run passed all 27
checks (``SIGNOFF PASS``). No ECO was needed, and the flow has none for the
tile.

Clock tree
----------

The tile has one clock tree from the ``clk`` pin. The tile's clock gate and
the reset flop (``tile_rst_n``) sit on the root net, and the other 2,103 flops
lie behind the gate. The tree builder put the root buffer (``BUFx12``) beside
the gate near the middle of the die, with 123 buffers in seven levels. The
trunks are routed on M5 and M6, and the estimates before routing take M5's
resistance (19 ohm/um against the platform's 51 for clock wires). The skew
bound is 30 ps.

The gate's own clock pin is reached about 140 ps before the registers, so the
tool's skew report reads about 180 ps. That figure is the gating check and not
register skew. The sign-off counts only registers and finds 9.3 ps. The
gating check on the gate's enable, which comes from ``feed_advance``, has
106 ps of setup slack at SS.

Hold
----

With the tree built, 203 endpoints missed hold, 169 of them at FF (worst
-22 ps) and the worst at SS (-28 ps), where the derates span a longer tree.
At FF all but one start at an input port, whose minimum delay of 0 leaves the
path a buffer and a wire short of the hold time: 128 are the delayed lanes
(``raw_i`` and ``raw_q``), 24 the test symbols and the rest the phase, link
and reset inputs. Repair after the tree added 478 hold buffers with a margin
of 10 ps at both corners loaded. Repair on the global routes added 17 more
and resized 154 cells.

Routing
-------

Global routing on M2 to M6, with a quarter of each layer held back, ended
with no overflow. The tightest spot (near x 12 um, y 23 um) is at 92% of what
the detailed router can fill. Fill and decap cells go in before detailed
routing, so the router sees their M1 shapes. The first run stopped there
because only LVT fill was listed, and a gap between SLVT cells needs SLVT fill
for the implant. Both flavors are listed now. Detailed routing ended with no
violation. The ASAP7 LEF states no antenna rules, so the antenna check found
nothing, and there was nothing to repair.

Results
-------

Slacks are in ps, from the flow's own timing until the last column but one.
The flow times SS and FF together in one session, and the final stage adds TT.

==================  =========  =========  ============  ============  ==========  ========
Corner and check    Tree       After      Global        Routed,       Sign-off    Sign-off
                    built      repair     route         extracted                 item
==================  =========  =========  ============  ============  ==========  ========
SS setup            +35.0      +26.1      +27.0         +32.9         +40.8       pass
SS hold             -28.2      +28.9      +28.8         +26.6         +27.3       pass
TT setup            -          -          -             +184.3        +183.7      pass
TT hold             -          -          -             +15.2         +15.6       pass
FF setup            +211.7     +211.7     +217.3        +223.8        +223.2      pass
FF hold             -22.0      +10.3      +10.1         +9.3          +10.0       pass
Hold TNS            -3,809     0          0             0             -           -
==================  =========  =========  ============  ============  ==========  ========

The worst setup path is still a derotator product, from the phase index
(``index_16[1]``) to ``g_lane[0].u_derotator.v[16]``. Shift mode has 3.7 ns
of setup slack and the same hold slack as functional mode.

=============================  ======================
Figure                         Routed tile
=============================  ======================
Clock latency at SS (mean)     167 ps
Register skew                  9.3 ps
Port register skew             7.4 ps
Clock slew at TT               22.4 ps (limit 60)
Global route overflow          0
Router and DRC violations      0 and 0
Cells (without fill and taps)  19,340
SLVT cells                     2,102 (10.9%)
Cell area                      2,639 um2
Utilization                    66.5%
Wire length                    76,483 um
Power (workload, TT)           9.43 mW
Static drop                    0.25% (limit 1.5%)
=============================  ======================

Run time
--------

At 4 threads the clock tree stage took 15 s, routing 17 s, the final stage
7 s, the GDS merge 8 s and the three views 10 s. The whole tile flow from
synthesis to GDS takes about a minute, and reruns of it gave the same DEF and
GDS byte for byte. The three sign-off runs took 25, 23 and 22 minutes with
``-j 4``, and DRC and mutants were the last checks to end.

Not checked
-----------

The views (``8_abstract``) have not been used by the top yet, so the tile's
latency as the top sees it is untested. The hold margin of 10 ps is meant for
flat timing at the top, which nobody has run. The antenna check is empty
because the kit has no rules, not because the wires were judged.
