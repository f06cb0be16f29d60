Release 1.2 base: spare cells and a setup floor
================================================

The base of release 1.2 is release 1.1's function with spare cells in both
levels and the top's power recovery stopped at a floor of setup slack. It
was signed off at its own commit, ``189976f``, before the slip estimator's
change was built, from one clean ``make signoff`` on a fresh clone with an
empty build folder (``THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``,
runs "tile base 1" and "top base 1"). The top's layout is built from the
base's copy of the slip estimator in ``eco/base``. The digests of both
routed DEFs are recorded in ``eco/base.sha256`` (``make base-digest-record``
on that build), and the release's clean build reproduced both.

The run took 6,772 s and passed 13 of its 15 steps. The tile is signed off
(SIGNOFF PASS ``cpr_tile``, 27 checks). The top is not: 28 of its checks
passed and ``electrical`` failed on one pin, and the hand-off read-back
failed one line of each corner::

    FAIL  electrical   11 of 13 items passed, 753 s
      fail slew/func/SS: 1 pins over; worst u_phase_network.center_cost[1418]$_DFF_P_/D 0.3225 ns (at most 0.32)
      fail slew/shift/SS: 1 pins over; worst u_phase_network.center_cost[1418]$_DFF_P_/D 0.3225 ns (at most 0.32)
    SIGNOFF FAIL azalea_cpr (not signed off): 28 passed; failed: electrical
    FAIL insertion SS early: model 321.3 ps with the pin, routed earliest sink 331.4 ps (8 SRAM clock pins from 331.4 ps, 13956 registers from 346.2 ps), -10.1 ps, limit 5 ps
    FAIL insertion FF early: model 197.6 ps with the pin, routed earliest sink 213.8 ps (8 SRAM clock pins from 213.8 ps, 13956 registers from 218.4 ps), -16.2 ps, limit 5 ps

The pin over the slew limit is driven straight from a tile's ``cost_out``
pin across the top, and the flow's own final report already read 0.321 ns
there: the timing ECO's last electrical repair runs before its detailed
route. The read-back's early line holds the model's earliest clock arrival
to the routed earliest sink; in release 1.1 they lay 2.1 and 3.8 ps apart.
Its cause was not found in this session. Both stayed open in the pending
list; the second base closes both (runs/azalea_cpr_base_2.rst): the
read-back had left out the tiles' earliest registers. Every other own step passed: the four-state simulation, the scan shift
through the final netlists, the proofs of both final netlists, every check
of ``make checks`` (delay cells 176 and 4,529, clock skew 7.5 and 22.2 ps at
SS, insertion 197.2 and 368.4 ps, flat timing, SLVT, drop, spine, spares),
the spares' pricing, the spare check seen failing on a tile without its
cluster 0, and the hand-off set with the read-back seen failing on its two
bad inputs.

Spares
------

=========================  ============================  ============================
Figure                     Tile                          Top
=========================  ============================  ============================
Spares, clusters           202 in 33                     1,040 in 185
Mix                        NAND2 25, NOR2 25, XOR2 17,   NAND2, NOR2, AND2, XOR2 185
                           XNOR2 16, INV 17, AND2 8,     each; INV 16, OR2 16, XNOR2
                           OR2 8, BUF 8, AOI21 9,        15, BUF 15, AOI21 15, OAI21
                           OAI21 8, NAND3 8, NOR3 8,     15, TIEHI 15; TIELO 185;
                           TIEHI 8; TIELO 33; DFFHQNx1 4 DFFHQNx1 8
Area                       20.4 um2 (0.77% of cells)     101.3 um2 (1.06%)
Share of placed cells      1.04% of 19,361               1.61% of 64,528
Largest distance to a      11.1 um (limit 15)            24.6 um (limit 25)
spare, centre to centre
Power in the workload run  0.19 uW leakage, 3.5 uW in all          0.98 uW leakage, 8.5 uW in all
=========================  ============================  ============================

The spare check (``make check-spares``) gives the mix, share and reach, and
``make spare-power`` prices the spares by the sign-off's power of each
instance.

The patch of the change
----------------------

Before the base was fixed, the change's patch was mapped onto the base's
spares by the ECO's first part (``flow/top/metal_eco.tcl``). Its 16 gates,
three NAND2, three NOR2, six AND2 and four XOR2, take spares within 18.2 um
of the ambiguity count's registers on the east edge, and 11 of each of those
types lie within the 50 um that the stage allows. A first mix, with an AND2
and an XOR2 in two clusters of five, had two of each within 50 um there, so
every cluster at the top now carries both.

Setup at SS and power
---------------------

=============================  ==================  ==================  ===================
Figure                         Base                Release 1.1         Floor or goal
=============================  ==================  ==================  ===================
Top setup, sign-off            +38.1 ps       +8.3 ps             at least +25 ps
Top setup, flow's extraction   +29.7 ps            +0.03 ps            at least +15 ps
Top setup, flat through the    +29.7 ps      0.0 ps              at least +15 ps
whole top
Tile setup, sign-off           +62.8 ps            +89.7 ps
Top power, tiles included      156.68 mW       156.47 mW           at most 157.0 mW
Tile power                     8.368 mW            8.375 mW            at most 8.46 mW
Top cell area                  9,555.0 um2        9,431.6 um2         at most 9,750 um2
Tile cell area                 2,643.0 um2         2,621.8 um2
=============================  ==================  ==================  ===================

On the way
----------

Each of these was met in the development build and fixed before the base
was built clean:

* The spares first sat on a diagonal lattice, each cluster on the cell
  nearest its point. That left holes that needed 71 more clusters at the
  top (209 in all, 1.9% of the cells), and it ran before the port buffers,
  which then lay up to 33 um from a spare. A greedy cover over 2 um squares,
  after the port buffers and the repair, needs 185.
* Three clusters in the 7.2 um gap between the SRAM row and tile 1
  overflowed its global routes by two tracks. Gaps under 10 um between
  macros now take no cluster.
* On the clock's root the spare flip-flops widened the top's routed
  register spread from 28.3 to 36.8 ps at SS. Their clock pins now come off
  for the tree and go to the nearest leaf after it: 22.2 ps.
* The recovery with threshold swaps was taken back whole at every margin
  from 25 to 40 ps; sizing alone stands at 25 ps.
* The tile drew 8.47 mW with the spares, over its goal, with 2,217 SLVT
  cells against 1,384 in release 1.1. It now recovers power on its global
  routes down to 40 ps: 8.368 mW and 1,153 SLVT cells.
* A tile clock chain buffer, which the top's tree stage puts in a channel
  after the spares, lay 25.7 um from a spare. The chains' points now count
  in the cover.
* The tile's insertion at SS rose from 175.4 to 203.3 ps, over its 200 ps
  budget: the tree builder gave its leaves up to 26 registers against 23.
  Leaves of at most 20 registers give 197.2 ps. The cause of the larger
  leaves was not found; moving the clock gate next to the clk pin made the
  tree later still (240 ps at the tree stage against 232).

What failed or went unchecked
-----------------------------

* The top's ``electrical`` check and the hand-off read-back's early line,
  above.
* The top's hold at FF is +4.9 ps in sign-off (release 1.1: +7.4 ps), and
  flat timing through the center keeps 15.1 ps of hold at FF.
* The spare flip-flops' own clock power is booked to the tree's buffers, so
  the spares' total above leaves it out. The SRAM-bound figures rest on the
  SRAM's typical-only view and are estimates, as in 1.1.
* The DRC reads a fifth of the windows in each draw, as in 1.1.
