Release 1.2 base, second build: the closing round for the electrical limits
===========================================================================

The first base of release 1.2 (runs/azalea_cpr_base_1.rst) missed the slew
limit on one pin of the top. This second base adds one stage step to the
top's timing ECO and is otherwise the first base: release 1.1's function,
spare cells in both levels, and the top's power recovery above a floor of
setup slack. It was signed off at its own commit, ``ee76313`` (branch
``base13``, from the first base's commit ``189976f``, without the slip
estimator's change), from one clean ``make signoff`` on a fresh clone with
an empty build folder (``THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``,
runs "tile base 2" and "top base 2").

The run took 5,436 s, beside the release's clean build on the same machine,
and passed all 15 of its steps. Both levels are signed off::

    SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  electrical   13 of 13 items passed, 550 s
    PASS  slack        36 of 36 items passed, 554 s
    SIGNOFF PASS azalea_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS insertion SS early: model 321.3 ps with the pin, routed earliest sink 317.9 ps (8 SRAM clock pins from 331.4 ps, 13956 registers from 346.2 ps, the registers of 8 blocks from 317.9 ps in u_tile_5), +3.4 ps, limit 5 ps
    PASS insertion FF early: model 197.6 ps with the pin, routed earliest sink 195.9 ps (8 SRAM clock pins from 213.8 ps, 13956 registers from 218.4 ps, the registers of 8 blocks from 195.9 ps in u_tile_5), +1.7 ps, limit 5 ps
    signoff: 15 passed, 0 failed, 5436 s

The tile's routed DEF is the first base's, byte for byte, and the top's
digest changed with the one buffer below. Both digests are in
``eco/base.sha256``; they were taken from a development build of this
commit and reproduced by a second development build, by this run's own
routed DEFs (``sha256sum`` of its ``cpr_tile/7_final.def`` and
``azalea_cpr/7_final.def``), and by the release's clean build
(``base-digest``, runs/azalea_cpr_release_3.rst).

What changed from the first base
--------------------------------

* The closing round. The pin over the limit in the first base,
  ``u_phase_network.center_cost[1418]``'s D pin, is the only load of a
  160 um net from ``u_tile_7``'s ``cost_out[18]``, and repair_design leaves
  a net that a block drives as it is (RSZ-9430). After the scan mode's
  detailed route the timing ECO now extracts the wires, gives each net that
  a tile or an SRAM drives and that reaches a cell's input within 5% of the
  320 ps limit one BUFx4 at the block's pin, routes the changed nets, and
  stops if any pin is then over a limit; the final stage stops the same
  way. Of the 4,832 nets that blocks drive, that one net took the buffer
  (321.0 ps at the D pin on the flow's extraction). The placer found no free
  site nearer than 21.1 um from the tile's pin (DPL-9537); the pin passes.
* The round was seen to stop the stage once. Its first version buffered
  every net within the margin, the SRAMs' inputs among them, and tightened
  the design's slew limit to find them, which also gave the SRAMs' input
  pins a limit that their view does not set. The check after the round then
  found 21 pins over, and the stage stopped. The round now reads each net's
  slews at the cells' inputs and buffers only nets that blocks drive.
* The hand-off read-back's early line. The top's timing model gives the
  earliest clock arrival of any sink behind its pin, and with 1.2's tile
  tree that is a tile's earliest register, the tile's pin plus its view's
  earliest clock tree path: 317.9 ps at SS and 195.9 ps at FF, 13.5 and
  17.9 ps before the SRAMs. The read-back held the model to the SRAMs and
  the top's registers alone, which is why the first base failed it by 10.1
  and 16.2 ps. The clock check now reports each corner's earliest block
  register and the read-back counts it; its bad case, a report with every
  sink 20 ps later, fails as it must.

Spares
------

The spares are those of the first base, in both levels: the tile's 202 in
33 clusters (1.04% of its placed cells, 20.4 um2, the farthest cell
11.1 um from a spare) and the top's 1,040 in 185 (1.61%, 101.3 um2,
24.6 um), with the same mix (runs/azalea_cpr_base_1.rst). ``make
spare-power`` prices them in this run's workload at 0.185 uW of leakage and
3.5 uW in all a tile, and 0.979 uW and 8.5 uW at the top.

Setup at SS and power
---------------------

=============================  ==================  ==================  ===================
Figure                         Base 2              Release 1.1         Floor or goal
=============================  ==================  ==================  ===================
Top setup, sign-off            +38.1 ps            +8.3 ps             at least +25 ps
Top setup, flow's extraction   +29.7 ps            +0.03 ps            at least +15 ps
Top setup, flat through the    +29.7 ps            0.0 ps              at least +15 ps
whole top
Top hold at FF, sign-off       +4.9 ps             +7.4 ps             met
Tile setup, sign-off           +62.8 ps            +89.7 ps
Top power, tiles included      156.68 mW           156.47 mW           at most 157.0 mW
Tile power                     8.368 mW            8.375 mW            at most 8.46 mW
Top cell area                  9,555.1 um2         9,431.6 um2         at most 9,750 um2
Tile cell area                 2,643.0 um2         2,621.8 um2
=============================  ==================  ==================  ===================

The buffer added 0.1 um2 to the top's cell area (9,554.97 against
9,555.08 um2) and moved no other figure of the table from the first base at
the shown precision. The own steps of the run all passed: the four-state simulation,
the scan shift through the final netlists (17 and 2 chains), the proofs of
both final netlists (12 and 18 s), every check of ``make checks`` (delay
cells 176 and 4,529, clock skew 7.5 and 22.2 ps at SS, insertion 197.2 and
368.4 ps, flat timing with 211.9 ps of setup into the center at SS and
15.1 ps of hold at FF, SLVT 6.0% and 2.9%, drop, spine, spares), the spares'
pricing, the spare check seen failing on a tile without its cluster 0, and
the hand-off set with its read-back, seen failing on its two bad inputs.

What failed or went unchecked
-----------------------------

* Nothing failed in this run.
* The top's hold at FF is +4.9 ps in sign-off (release 1.1: +7.4 ps), and
  flat timing through the center keeps 15.1 ps of hold at FF.
* The spare flip-flops' own clock power is booked to the tree's buffers, so
  the spares' total above leaves it out. The SRAM-bound figures rest on the
  SRAM's typical-only view and are estimates, as in 1.1.
* The DRC reads a fifth of the windows in each draw, as in 1.1.
