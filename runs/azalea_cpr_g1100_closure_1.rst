Speed grade g1100: first builds and closure at 0.909 ns
=======================================================

The 1.1 GHz grade started from release 1.2's RTL and flow with only the
period changed: ``clk`` at 0.909 ns in the functional SDCs of both levels
and 909 ps as the crossing bound. Every path with less than about 106 ps of
setup slack at 1.0 GHz had to find the difference. These runs were made in
development builds of commits ``96182ee`` to ``8ab7a9e``, at four layout
threads unless stated, and read by the flow's final report, the project's
own checks and ``make path-classes`` (worst setup slack at SS by class of
path, on the flow's own extraction). The grade's first sign-off runs ("tile
g1100 trial 1" and "top g1100 trial 1") were made on the build of
``ea4af26``. The grade needed no RTL change: every class met its floor by
placement, sizing and SLVT.

Path classes
------------

Worst setup slack at SS of each class in the flow's final report, release
1.2's layouts at 1.0 ns against the grade's at 0.909 ns. The grade's tile
is the trial build's (``ea4af26``), which the later commits leave
unchanged; the grade's top is the build of ``8ab7a9e``'s layout.

================================  ===========  ===========  =========================================
Class                             1.2, 1.0 ns  g1100        How the grade closes it
================================  ===========  ===========  =========================================
Tile derotator products           +55.5 ps     +35.4 ps     layout repair of the 1.0 GHz netlist
Tile cost units                   +62.7 ps     +34.7 ps     the same
Tile clock-gate enable            +100.8 ps    +76.8 ps     the tree's insertion held to 190 ps (F-8)
Tile output ports                 +168.9 ps    +118.0 ps    none needed
Top pilot check derotators        +29.7 ps     +35.5 ps     sizing and SLVT in the repairs
Top phase network                 +59.8 ps     +30.1 ps     the same
Top phase network to estimator    +63.5 ps     +63.2 ps     the same
Top input stage                   +59.7 ps     +139.4 ps    placement
Top pilot check, other            +91.8 ps     +118.8 ps    placement
Top clock-gate enables            +141.9 ps    +173.4 ps    none needed
Top FEC outputs                   +173.2 ps    +125.3 ps    none needed
================================  ===========  ===========  =========================================

The top's classes move by tens of picoseconds from one placement to the
next. The trial build's top, whose spares differed, read +24.2 ps in the
phase network (``core_threshold_word`` to ``ambiguous_steps``), +26.8 ps on
the slip estimator's clock-gate enable and +29.4 ps in the pilot check's
derotators. The top's power recovery stops at +25 ps on the flow's
extraction, which sign-off has read 8 ps higher, so the top's floor in
sign-off is about +33 ps, above the grade's +15 ps.

Tile pins
---------

The tile's first grade build placed its pins with the pin placer, which
places them by the netlist's wiring, and 460 of its 521 pins moved from
release 1.2's. The grade's tile now places each signal pin from
flow/tile/release_1_2_pins.txt, written from release 1.2's LEF, and its
floorplan's PINS section equals release 1.2's. ``make lef-compare`` holds
both levels' LEFs to release 1.2's tables, and ``make lef-compare-bad``
sees it fail on ``fec_valid`` moved four tracks.

Tile synthesis
--------------

Synthesized against 0.909 ns, the tile came out 3.6% larger (18,514 cells,
2,432.9 um2, against 17,962 cells and 2,347.7 um2), 60.8% of the frozen
core, and the floorplan check failed its 58% starting utilization in the
first CI run of the grade's lanes. The grade's tile is now synthesized
against the 1.0 GHz constraints, which gives release 1.2's netlist, and its
layout repairs it at 0.909 ns:

===============================  ===================  ===================
Tile, routed, flow's report      0.909 ns synthesis   1.0 ns synthesis
===============================  ===================  ===================
Starting utilization             60.8%                58.7%
Setup at SS                      +30.6 ps             +34.7 ps
Hold at FF                       +7.8 ps              +10.0 ps
Cell area (flow)                 2,746 um2            2,682 um2
Clock insertion at SS            179.2 ps             182.5 ps
===============================  ===================  ===================

Both columns have the tree settings below.

Tile clock tree (F-8)
---------------------

Release 1.2's tile tree grew from 175.4 to 197.2 ps when the spares went
into the rows. The spares take no part in it. Deleted from release 1.2's
placed tile just before the tree is built, they leave the same tree. What
changed is the registers' places: legalizing the spares moved 229
registers by up to 1.6 um and mirrored 45. Putting back only the 2,103
registers at their release 1.1 places and orientations brings back release
1.1's tree exactly (155.1 to 185.8 ps at the tree stage), and undoing half
of the moves alone takes the latest register from 213.0 to 184.0 ps. In the
late trees the builder puts the clock gate's first buffer 15 to 18 um from
the gate, so the gate drives a long wire, and hangs a trunk of 9 branches
and 108 um under it (release 1.1: adjacent, 7 branches, 68 um). The builder
also reports that it keeps back its whole 30 ps skew limit as margin for the
input registers' 30 ps lead, and asks for about 47 ps. The leaf size of 20
that release 1.2 chose was one more draw: on release 1.1's placement it gave
225.0 ps at the tree stage.

On the grade's own placement, routed, by the project's clock check:

=====================================  ===============  ==========  ==========
Tree settings                          Insertion at SS  Skew at SS  Setup (flow)
=====================================  ===============  ==========  ==========
Leaves of 20, skew limit 30 ps (1.2)   190.2 ps         6.0 ps      +38.1 ps
Leaves of 22, 30 ps                    189.4 ps         4.3 ps      +42.7 ps
Leaves of 20, 47 ps                    182.7 ps         11.2 ps     +30.1 ps
Leaves of 22, 47 ps                    179.2 ps         6.4 ps      +30.6 ps
Leaves of 24, 47 ps                    178.7 ps         11.5 ps     +33.4 ps
=====================================  ===============  ==========  ==========

The first row was built with eight threads and pins from the pin placer,
the others with four threads and release 1.2's pins, all from the 0.909 ns
netlist. The grade takes leaves of 22 and the 47 ps that the builder asks
for (flow/tile/g1100.tcl). With the 1.0 GHz netlist the tile reads 182.5 ps
and 14.1 ps of skew among its other registers, against our 190 and 30 ps.
The skew limit is what makes the difference. The leaf size still moves the
result by a few picoseconds from one placement to the next, and a later
change of placement should be checked against the 190 ps budget again.

Top global route
----------------

The first grade top stopped at the route stage on one gcell edge over the
adjusted capacity: M3 at (14.8, 226.3) um, in the west strip under tile 1's
south-west corner, with 17 wires where the adjustment leaves 16 tracks.
Release 1.2 filled the same edge exactly. Every edge over the adjusted
capacity had free tracks, so the grade's global route takes M3 as it is
(flow/top/g1100.tcl). M5 keeps its adjustment for the straps' vias. The
spine bands had no overflow, and the detailed route ended with no
violation.

Top spares
----------

The trial build failed the spare check at the top: a slew buffer that the
route-stage repair put in spine A beside the notch, ``load_slew17217`` at
(187.6, 279.9) um, stood 32.9 um from the nearest spare, in a band where
the cover had found no cell when the spares were placed. The grade now
counts a grid of points over both spine bands for the reach. At a 10 um step
another such buffer still stood 25.03 um from a spare; at 3 um the top has
1,214 spares in 216 clusters, 1.92% of its placed cells, every cell within
23.25 um. That share is more than release 1.2's 1.61% and close to the
check's 2%.

What failed or went unchecked
-----------------------------

* The first top route stopped on the M3 edge above, and the first CI run
  with the grade's lanes failed the tile's starting utilization. Both are
  mended as described.
* The trial top's sign-off ran on the trial build, whose spares were later
  changed. Its figures are in the runs table; the grade's release build
  signs off the changed top.
* The tree settings were compared on one placement each. No seed study was
  made.
