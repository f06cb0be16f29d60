Azalea-CPR integration notes
============================

Azalea-CPR is delivered as one hard macro, ``azalea_cpr``, which the DSP
places once for each polarization. The macro is an L: a square bounding box
of 380.16 um with its north-east quarter left to the frame synchronizer. These
notes give what the DSP's team needs to place, connect, clock, supply and test
the macro. The function behind the ports is defined in the *Azalea-CPR
specification* and the ports and registers in the *Azalea-CPR interface*.
The macro comes in two speed grades with the same outline and pins, the
1.0 GHz grade described below and the 1.1 GHz grade ``g1100`` (`Speed grade
g1100`_).

Figures are the 1.0 GHz grade's and come from the delivered build, the
clean build of commit ``02fccc6`` (runs "tile signoff 8" and "top signoff
8"), which is release 1.2, unless a row names another run; rows that name
"top signoff 6" are release 1.1's clean build of ``e4d14eb``, whose drop and
supply figures release 1.2 read again within rounding (0.80% at the top,
0.20% in a tile). Releases 1.0 and 1.1 have the same ports, pins and
outline. Paths such as ``build/azalea_cpr/8_abstract.lef`` are those that
``make top-views`` and ``make signoff`` write in the build folder for the
1.0 GHz grade. The grade ``g1100`` writes the same files under
``build/g1100/``.

=======================  ===========================================================
View                     File
=======================  ===========================================================
Layout                   ``build/azalea_cpr/7_final.gds``, the tiles merged in
Abstract                 ``build/azalea_cpr/8_abstract.lef``
Timing, SS, TT and FF    ``build/azalea_cpr/8_abstract_ss.lib``, ``_tt.lib``, ``_ff.lib``
Netlist                  ``build/azalea_cpr/7_final.v`` with ``build/cpr_tile/7_final.v``
Parasitics               ``build/azalea_cpr/7_final.spef``
Constraints              ``constraints/azalea_cpr.func.sdc``, ``azalea_cpr.shift.sdc``
=======================  ===========================================================

The kit ships no layout of its SRAM (``fakeram7_64x256``), so the GDS holds
the eight SRAMs as empty cells, and the integrator must merge the layout of
the memory that stands in their place.

Outline
-------

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bounding box                380.16 um x 380.16 um, origin at the south-west corner
Notch                       x from 190.08 to 380.16 um, y from 190.08 to 380.16 um
Routing layers used         M1 to M7 for signals, M8 and M9 for the supply mesh
Supply nets                 ``VDD`` and ``VSS``, pins on M9 over the L
==========================  ====================================================

The kit's technology LEF has no overlap layer, so the LEF cannot describe an L
as its outline. The LEF gives the bounding box as the macro's size, and it
covers the notch with nothing: no pin, no obstruction and no shape lies in
it, on any layer. The integrator must therefore treat the notch as free area
and place the frame synchronizer there. In the GDS the notch is empty too.
Inside the L every layer from M1 to M9 is obstructed in the LEF. Pad, the
layer above, is left free, since the macro has no shape on it and the supply
connection from above needs Pad over the M9 pins (see `Supply`_).

Pins
----

In R0 the pins lie as below. Pins on the west, east and notch-west edges are
on M4, those on the south and notch-south edges on M5, 0.24 um long.

=========================  =====  ==========================================
Edge                       Layer  Ports
=========================  =====  ==========================================
West                       M4     ``eq_valid``, ``eq_symbol_i`` and
                                  ``eq_symbol_q``, lanes 0 to 31 on the
                                  northern half
South                      M5     Every ``fec_`` port, lanes 0 to 31 on the
                                  western half
Notch, south edge          M5     ``fs_pilot_valid``, ``fs_pilot_lane`` and
                                  ``fs_pilot_quadrant``
Notch, west edge           M4     ``clk``, beside the inner corner
Southern arm, east edge    M4     ``apb_``, ``scan_`` and ``rst_n``
=========================  =====  ==========================================

Orientation
-----------

The macro may be placed in R0, MY, MX or R180. It must never be turned by 90
degrees, because its pins, its M9 straps and the SRAMs inside it depend on the
kit's fixed layer directions: the M4 pins would land on horizontal edges and
the M9 straps would run against M9's vertical direction. The LEF states
``SYMMETRY X Y``, so a placer offers the four placements below.

=========  ======  ==========================  ====================  =====================  ==================
Placement  Notch   ``eq_`` inputs              ``fec_`` outputs      ``apb_``, ``scan_``,   Origin on the
                                                                     ``rst_n``              0.048 um grid
=========  ======  ==========================  ====================  =====================  ==================
R0         NE      West edge, lane 0 at the    South edge, lane 0    East edge of the       x and y
                   north end                   at the west end       southern arm
MY         NW      East edge, lane 0 at the    South edge, lane 0    West edge of the       y, and x at
                   north end                   at the east end       southern arm           +0.024
MX         SE      West edge, lane 0 at the    North edge, lane 0    East edge of the       x, and y at
                   south end                   at the west end       northern arm           +0.024
R180       SW      East edge, lane 0 at the    North edge, lane 0    West edge of the       x and y at
                   south end                   at the east end       northern arm           +0.024
=========  ======  ==========================  ====================  =====================  ==================

The pilot sideband (``fs_``) always lies on the notch edge that the arm with
the ``fec_`` pins forms, and ``clk`` on the other notch edge, 2.5 um from the
inner corner. Every signal pin of the LEF sits on an M4 or M5 track at
0.012 um plus a multiple of 0.048 um from the macro's origin, as the kit's
tracks do from the die's. Mirroring the 380.16 um box moves the pins to the
other half of the track pitch, so a mirrored axis needs its origin 0.024 um
off the 0.048 um grid, as the last column gives.

For two instances side by side, one per polarization, the choice of the pair
sets where the frame synchronizer, the equalizer and the APB wiring go:

===============  ====================================  ==============================  ==============================
West, east       Notches                               Equalizer                       APB, scan and resets
===============  ====================================  ==============================  ==============================
R0, MY           Meet above the gap as one free area   Outer edges                     Face each other across the gap
MY, R0           At the two outer corners              Face each other across the gap  Outer edges
R0, R0           North-east of each                    West edge of each, the east     East edge of each
                                                       one facing the west one's APB
                                                       edge
===============  ====================================  ==============================  ==============================

For example, with the X polarization in R0 at (0, 0) and the Y polarization in
MY at (380.16 + g + 0.024, 0) for a gap ``g`` that is a multiple of 0.048 um,
both notches join into one area from x = 190.08 to 570.264 + g, where the frame
synchronizer reaches both sidebands and both ``clk`` pins. The gap must then
hold the APB, scan and reset wires of both instances, 126 pins on each side
between y = 22.08 and 187.39 um. Note that the Y instance delivers its FEC
lanes in the opposite order along the south edge, lane 0 at its east end.
Pairs in MX and R180 do the same with the FEC on the north edge.

Quadrants at the FEC
--------------------

Every real vector leaves with ``fec_valid`` high for one cycle, and the
``k``-th vector out is the ``k``-th vector accepted since the last core
reset, so the FEC can pair vectors by count. Each lane carries its derotated
symbol and a 2-bit ``fec_quadrant``. What the quadrant means follows the decoding mode, which
the slip estimator sets at each valid pilot and ``fec_differential`` gives
for every vector:

=====================  ============================  ================================
Lane                   Coherent vector               Differential vector
=====================  ============================  ================================
Pilot lane             Its absolute quadrant         Its absolute quadrant
Data lane              Its absolute quadrant         The data, its quadrant minus that
                                                     of the previous data lane, mod 4
=====================  ============================  ================================

The transmitter encodes the data differentially and skips the pilots, so in a
coherent vector the FEC decodes the data itself: each data lane's quadrant
minus that of the previous data lane, mod 4, skipping the pilot lane and
running on across vectors. In a differential vector the FEC takes the data as
it comes. To decode the first data lane of a coherent vector, the FEC keeps a
reference, the quadrant of the last data lane of the previous vector. After a
coherent vector that is the last data lane's ``fec_quadrant``. After a
differential vector it is the quadrant of that lane's derotated symbol
(``fec_symbol_i``, ``fec_symbol_q``) by the decision regions of the
*Azalea-CPR specification*, "Derotation, rounding and decision", since a
re-anchor turns the vector's data by ``delta``, which the FEC does not see.
After a core reset the reference is 0 at the macro's side, and the FEC should
start from 0 as well.

The macro does not output the pilot's lane. The FEC takes it from the frame
synchronizer, which drove ``fs_pilot_lane`` with the same vector. A lane with
``fs_pilot_valid`` high never carries data, even where the pilot was found
missing and ``fec_pilot`` is low.

For example, take lanes 59 to 63 with the pilot at lane 62 (transmitted
quadrant 2). Lane 59 carries quadrant 0, and lanes 60, 61 and 63 carry the
data 1, 3 and 2, which the transmitter sends as quadrants 1, 0 and 2:

=====  ======  ===============  =====================  ================
Lane   Sent    Coherent output  FEC, coherent          Differential
                                                       output
=====  ======  ===============  =====================  ================
60     1       1                1 - 0 = 1              1
61     0       0                0 - 1 = 3              3
62     2       2                pilot, skipped         2
63     2       2                2 - 0 = 2              2
=====  ======  ===============  =====================  ================

Both ways the next vector's reference is 2, the quadrant of lane 63's
derotated symbol. A slip detected at a pilot re-anchors its whole vector and
costs one symbol in differential mode. The first valid pilot after a core
reset, if its vector is differential, costs none (*Azalea-CPR
specification*, "Differential decoding").

Release 1.2 changes one rule of the slip estimator (*Azalea-CPR
specification*, "Slip estimator and decoding mode"). A missing pilot now also
counts as one ambiguous step, so each missing pilot since the last valid
pilot adds one to ``fec_slip_likelihood`` at the next valid pilot, which
saturates at 15. With the default thresholds, eight missing pilots in a row
make that pilot switch to differential decoding even on a clean channel, and
the FEC must follow ``fec_differential`` as before. Ports, registers and
latency are unchanged, and ``MISSING_PILOT_COUNT`` and ``AMBIGUOUS_COUNT``
count as in release 1.1.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz, or at 1.1 GHz in the grade ``g1100``, and enters
on the notch edge beside the inner corner.
``apb_pclk`` runs at 100 MHz, asynchronous to ``clk``, and enters on the APB
edge with the rest of the APB port. Both resets are active low and
asynchronous at the pins. Each passes a two-stage synchronizer in its own
domain and is synchronized into the other domain too, and every flip-flop
behind them resets synchronously.

The integrator must keep both clocks running while either reset is low, or
the reset never reaches the registers, and hold each reset low for at least
two periods of its own clock so that its synchronizer sees it. The order of
the two resets is free. At power-on both are asserted together, and they may
be released in either order. The core then starts with the default
thresholds.

=============================  ============================================================
After the release of           What the integrator sees
=============================  ============================================================
``rst_n``, at edge E           The core reloads every threshold from the APB register and
                               accepts its first vector at edge E + 72 of ``clk``. Vectors
                               presented before that are dropped and ``fec_valid`` stays
                               low. The counters read zero.
``apb_presetn``                Every APB register returns to its default, and the core's
                               copy of the thresholds follows within 4 ``clk`` cycles of the
                               APB reset. The core keeps running and the counters are kept.
=============================  ============================================================

The first APB access can come at any time after either reset:

* While the APB domain is in reset or in its start-up cycles, ``apb_pready``
  stays low, and the access completes once the APB logic is out of reset.
  The one exception is a transfer answered at the edge where the domain
  enters reset (*Azalea-CPR interface*, "Access rules").
* While ``STATUS[0]`` reads 1, which follows the core's reset and start-up
  a few APB cycles late (*Azalea-CPR interface*, "APB registers"), ``ID``,
  ``STATUS`` and ``THRESHOLD`` answer at once, and a ``THRESHOLD`` write is
  kept and loaded. A write that completes before edge E + 72 applies from the
  first accepted vector. A counter read completes at once with
  ``apb_pslverr`` and zero data, so software should wait for ``STATUS[0]`` = 0
  before it reads the counters.
* After an APB reset alone the thresholds are back at their defaults, so
  software must write ``THRESHOLD`` again if it used other values.

A core reset in traffic drops ``fec_valid`` at most 5 cycles after ``rst_n``
is sampled low. The vectors still inside are lost, and the last vector
accepted before the reset never leaves. The first vectors after the reset
start from the reset state (carry, reference and likelihood 0, coherent
mode), and the first valid pilot sets the quadrant count without reporting a
slip. The rules in full are in the *Azalea-CPR specification*, "Clocks,
resets and modes".

Timing
------

The macro was closed with the budgets below, counted from the mean arrival of
the clock at its registers (the sign-off's rule: clock gates and SRAMs are
left out of the mean). The DSP's tree should bring that mean level with its
own registers. The timing models (SS and FF Liberty) give the macro's clock
insertion as a span, from the SRAM clock pins, which the macro clocks ahead
of its registers on purpose, to the tiles' latest registers, and the
registers' mean lies above the span's midway (the table below gives both). A
tree builder that balances the macro by that midway clocks its registers
later than the DSP's by the difference. The read-back times every port
budget both ways, from the midway and from the registers' mean, and both
meet them, so either is safe; balancing to the registers' mean is the one
the budgets were closed against.

=======================  ===========================================
Interface                Budget
=======================  ===========================================
``eq_`` inputs           400 ps of the ``clk`` cycle outside the macro
``fs_`` inputs           450 ps outside
``fec_`` outputs         500 ps outside, 10 fF load
APB                      5 ns of the 10 ns ``apb_pclk`` cycle outside
Scan (shift mode only)   3 ns of the 10 ns cycle outside
=======================  ===========================================

These budgets are the same in both grades, so the ``eq_`` inputs leave
600 ps of the 1.0 ns cycle inside the macro in the 1.0 GHz grade and 509 ps
of the 0.909 ns cycle in the grade ``g1100``. The rest of this section gives
the 1.0 GHz grade's views and figures.

The views are ``build/azalea_cpr/8_abstract_ss.lib``, ``_tt.lib`` and
``_ff.lib``, written from the routed top with its own parasitics, one corner
to a session. The constraints of the two modes are
``constraints/azalea_cpr.func.sdc`` and ``constraints/azalea_cpr.shift.sdc``.
Every port has a register behind it, so the views' arcs end at the port
registers.

==========================  ==========================  =================================
Figure                      Delivered build             Source
==========================  ==========================  =================================
Setup slack, SS             +38.1 ps                    "top signoff 8"
Hold slack, FF              +4.9 ps                     "top signoff 8"
Flat setup, SS              +29.7 ps, in the top        ``make check-flat``
Flat hold, FF               +10.3 ps, SRAM data in      ``make check-flat``
Clock arrival, SS           346.8 to 368.4 ps           ``make check-clocks``
Clock arrival, FF           218.4 to 240.7 ps           ``make check-clocks``
Registers' mean, SS and FF  357.8 and 229.0 ps          ``make check-clocks``
SRAM clock pins, SS         331.4 to 349.1 ps           ``make check-clocks``
Tiles' earliest register    317.9 ps at SS, 195.9 ps    ``make check-clocks``
                            at FF (``u_tile_5``)
Skew at port registers      9.8 ps                      "top signoff 8"
Model insertion, SS         321.3 to 389.6 ps, with     ``make handoff-check``
                            the pin
Model insertion, FF         197.6 to 247.4 ps, with     ``make handoff-check``
                            the pin
==========================  ==========================  =================================

In release 1.2 the model's early end is a tile's earliest register, the
tile's clock pin plus its view's earliest clock tree path, which comes
13.5 ps (SS) and 17.9 ps (FF) before the SRAM clock pins. The read-back
holds the model's early end to the earliest of the SRAMs, the top's
registers and the tiles' registers: +3.4 ps at SS and +1.7 ps at FF
against our 5 ps. The port budgets meet from both the model's midway and
the registers' mean. The paragraph below describes release 1.1's build, in
which the SRAMs came first.

Arrivals count from the clock's edge at the ``clk`` port, with the port's
driver; the model's insertion counts from the macro's pin, which the
read-back's driver reaches in 3.9 ps at SS and 2.3 ps at FF. The registers'
mean thus lies 329.9 ps after the pin at SS and 209.9 ps at FF, 6.7 and
2.4 ps above the model's midway. The model's early end is the SRAM clock
pins (the read-back holds it to them within 5 ps) and its late end the
tiles' latest registers. The flat setup of the whole top at SS reads
0.0 ps with the flow's extraction, against +8.3 ps by the sign-off: the
power recovery of the ECO stage gave back the slack that the setup repairs
had bought. Release 1.0's views are those of the build of ``78f5b3e``.

The limits of these views:

* The SRAMs have only a typical view, which timing at SS and FF uses with
  twice the derate (10%). Every path into or out of an SRAM is therefore an
  estimate at SS and FF, and so is the slack at those corners wherever such a
  path sets it.
* The top's sign-off times the tiles by their own views, so its slack rests
  on an abstract and is an estimate. The flat timing check times the routed
  tiles in place with their own parasitics, and its worst paths lie inside
  the tiles, as the table gives.
* One set of RC rules serves the slow and the fast corner.
* Only the shift mode times ``scan_en``. Capture at the functional clock
  (1.0 GHz, or 1.1 GHz in the grade ``g1100``) is not constrained.
* No design above has placed the LEF. The read-back (``make handoff-check``)
  links the Liberty with two instances in a timing session and checks the
  views against each other, the pin table and the notch.

Scan
----

Scan is full scan with ``SDFH`` flip-flops, which have only an inverting
output, so every link inverts the shifted data. There are 17 chains. Each
chain ``c`` from 0 to 15 runs on ``clk`` from ``scan_in[c]`` through chain
``c mod 2`` of tile ``c/2``, then through a part of the top's own
flip-flops, to ``scan_out[c]``. The parts are cut from the top's flip-flops in
the order of its clock tree and differ by one flop at most, so that
neighbours on a chain mostly share a leaf buffer. Chain 16 holds the APB
domain's flip-flops and runs on ``apb_pclk``. The SRAMs are on no chain, and
the macro has no memory test of its own.

In shift both clocks run at 100 MHz, and ``scan_en`` is held at 1 for the
whole shift. It opens every clock gate through its test enable and holds the
SRAMs' chip enables off. ``scan_en`` is synchronous to ``clk`` with the 3 ns
budget of the scan pins, so it must change only while the clocks run at the
shift rate or stand still. In functional operation it must stay at 0.

The lengths below were counted in the final netlists of the delivered build
(``build/azalea_cpr/7_final.v`` with ``build/cpr_tile/7_final.v``) by
``scripts/scan_chains.py``, as ``make final-scan`` runs it, and that run's
shift simulation passed on every chain. Any change to the RTL or the
placement changes them, and the chain report of the build delivered
(``build/azalea_cpr/scan/chains.txt``) is the reference.

======================  ========  ===========  ===========  ======  =========
Chains                  Clock     Top's part   Tile chain   Length  Inverts
======================  ========  ===========  ===========  ======  =========
0                       ``clk``   873          1052         1925    yes
1, 3, 5, 7, 9, 11       ``clk``   872          1051         1923    1, 7, 9, 11
2, 4, 6, 8, 10, 12      ``clk``   872          1052         1924    2, 6, 10
13, 15                  ``clk``   873          1051         1924    15
14                      ``clk``   873          1052         1925    no
16                      APB       63                        63      no
======================  ========  ===========  ===========  ======  =========

In all, the chains hold 30,843 flip-flops, 2,103 in each tile. No chain ends
on a synchronizer's first stage.

Supply
------

The macro has one supply, ``VDD`` with ``VSS``, and its only supply pins are
the straps of its top mesh on M9. They run north to south over the whole L
and stop short of the notch, in pairs of a ``VSS`` and a ``VDD`` strap at a
fixed pitch and offset. The power grid script takes that pitch and offset
from the tiles' places, so that every tile gets four whole straps of each
rail and the same via stacks down to its own M6 straps (see the
specification, "Power plan"). The grid generator trims the straps at the
notch and adds a shorter strap of each rail near the west and east edges.
Below them, the top's M8 mesh runs east to west at a 10.8 um pitch.

The LEF (``build/azalea_cpr/8_abstract.lef``) lists every strap and is the
reference for their positions. The figures of the delivered build are these:

===========================  =========================================  ==================
Item                         Delivered build                            Source
===========================  =========================================  ==================
Width, layer                 1.6 um on M9                               LEF
Pair                         ``VSS`` to the west, ``VDD`` 2.0 um east   LEF
                             of it
Pitch of the pairs           14.16 um                                   LEF, pdn log
First pair                   ``VSS`` at x = 13.08 um, ``VDD`` at 16.68  LEF
                             (west edges)
Regular pairs                26 (13 in the west arm's full height)      LEF
Extent in the west arm       y from 1.071 to 379.089 um                 LEF
Extent in the southern arm   y from 1.071 to 189.08 um                  LEF
Short straps                 ``VDD`` at x = 7.876 (y 223.8 to 376.6),   LEF
                             ``VSS`` at x = 375.796 (y 15.8 to 168.6)
Pin shapes per rail          27                                         LEF
===========================  =========================================  ==================

The DSP's grid must reach every one of these shapes on both rails, the channel
pairs included, and along its whole length. Sign-off takes each shape as an
ideal source over its full length ("top signoff 6"), so sparse connections
would add a drop that the figures below do not hold. The layer above M9 is
Pad, which the macro leaves empty and its LEF leaves free, so the DSP's grid
comes down through V9.

The requirements allow 3% of static drop on each rail and share it between
the levels, since their drops add. Inside the macro the top takes 1.5% and
each tile 1.5% (``ir_drop_pct`` in ``signoff/azalea_cpr.limits.toml`` and
``signoff/cpr_tile.limits.toml``), counted from the M9 pins at the typical
corner's 0.7 V, where 1.5% is 10.5 mV. The project's IR share check
(``scripts/ir_share.py``, ``make check-ir``) adds each level's worse rail from
its sign-off report and holds the sum to 3%.

=====================  =====================  ======================================
Drop                   Delivered build        Source
=====================  =====================  ======================================
Top, ``VDD``           0.80% (5.57 mV)        "top signoff 6", at ``u_tile_5``
Top, ``VSS``           0.80% (5.57 mV)        "top signoff 6", at ``u_tile_0``
Tile, worse rail       0.20% (1.37 mV)        "tile signoff 6"
Both levels            0.99%                  IR share check on the delivered build
Left under 3%          2.01% (14.1 mV)        3% less the line above
=====================  =====================  ======================================

These figures are estimates, and they are the 1.0 GHz grade's. Each SRAM is
taken at the 2.5 mW that the requirements give, and each tile at the
8.38 mW of its own full-rate run. The
whole macro draws 156.5 mW in the workload run at the typical corner
("top signoff 6", also an estimate), about 0.22 A at 0.7 V.

By budget the two levels' shares fill the whole 3%, so the macro leaves no
drop to the DSP's grid. The DSP's drop up to the M9 pins comes on top of the
macro's and must come out of the DSP's own budget. Measured, the delivered
build leaves 2.01% below the 3%. Any change of the M9 straps changes both
the drop and that margin. Every tile reads 4.60 to 5.63 mV at its supply
pins on either rail, so the least margin is 4.9 mV against the top's 10.5.

Spare cells and metal-only changes
----------------------------------

Release 1.2 is the base layout, which carries spare cells, with the slip
estimator's change made on it as a metal-only ECO. Against the base, the
ECO adds, removes, moves and resizes no cell, fill and taps included, keeps
the clock tree and the pins, and changes only the wires and vias of M1 to
M3 (masks M1, V1, M2, V2 and M3). Every mask from V3 up is the base's. The
tile is the base's tile, byte for byte.

Spare clusters lie over the cell rows of both levels. Each has a TIELO
that ties all of its inputs, with the outputs open. Every standard cell
lies within 25 um (Manhattan) of a spare at the top and 15 um in a tile.
The spare flip-flops are DFFHQNx1 on a leaf of the core clock's tree, with
D tied low. They are no scan cells and stay off the chains.

================  =========  ================  ========================================
Level             Clusters   Spares, left      Mix
================  =========  ================  ========================================
Top               185        1,040, 1,024      TIELO, NAND2, NOR2, AND2 and XOR2 in
                                               each; INV, OR2, XNOR2, BUF, AOI21 or
                                               OAI21 with a TIEHI in every other; eight
                                               flip-flops
Tile (each)       33         202, 202          TIELO in each; NAND2, NOR2, XOR2, XNOR2,
                                               INV, AND2, OR2, BUF, AOI21, OAI21, NAND3,
                                               NOR3, TIEHI; four flip-flops
================  =========  ================  ========================================

The 1.2 patch took 16 spares at the top (three NAND2, four NOR2, five AND2
and four XOR2) within 20 um of the slip estimator's ambiguity count on the
east edge. A later fix should take spares near the logic that it changes,
take each input in the polarity that the layout already carries near them,
route on the lowest layers it can, and keep the nets that it only taps as
they are (flow/top/metal_eco.tcl). No cell can be resized in such a change,
so a patch input on a long net breaks the slew limit, as the first 1.2 patch
did on the valid pilot's inverse; the final stage stops on any pin over a
limit.

The base's timing ECO ends with a closing round that gives a net from a
tile's or an SRAM's output one BUFx4 at the block's pin where the routed
slew at a cell's input comes within 5% of the 320 ps limit. In the 1.2
base one net took it, from ``u_tile_7``'s ``cost_out[18]``.

Speed grade g1100
-----------------

Release 1.3 adds the grade ``g1100`` for a DSP whose core clock runs at
1.1 GHz. It has the same function, ports, registers, latency in cycles,
outline, pins, supply straps and orientations as the 1.0 GHz grade, so it
drops into the same place in the DSP. ``make GRADE=g1100 lef-compare`` holds
the grade's LEFs to release 1.2's outline, obstructions and pin shapes,
supply pins included. Everything in these notes applies to the grade as
well, except the items below and the measured figures, which are the
1.0 GHz grade's.

==============================  ==============================  ==============================
Item                            1.0 GHz grade                   Grade ``g1100``
==============================  ==============================  ==============================
``clk``, functional mode        1.0 GHz (1.0 ns)                1.1 GHz (0.909 ns)
``clk`` in shift, ``apb_pclk``  100 MHz                         100 MHz
Line                            59.84 GBd (400ZR)               65.8 GBd, and never below
                                                                65.7 GBd
Throughput at full rate         64 GBd                          70.4 GBd
Latency at full rate            21 cycles, 21.0 ns              21 cycles, 19.1 ns
Latency at the line rate        at most 23 cycles, 23.0 ns      at most 23 cycles, 20.9 ns
Latency bound                   24 cycles, 24.0 ns              24 cycles, 21.8 ns
Port budgets outside            ``eq_`` 400, ``fs_`` 450,       the same
                                ``fec_`` 500 ps, APB 5 ns
Crossing bound inside           one core period, 1.0 ns         one core period, 0.909 ns
Power, workload at TT           goal 157.0 mW, 156.68 mW        goal 176.0 mW, 171.16 mW
                                delivered                       delivered
SRAMs, for power and drop       2.5 mW each                     2.75 mW each
Sign-off levels                 ``cpr_tile``, ``azalea_cpr``    ``cpr_tile_g1100``,
                                                                ``azalea_cpr_g1100``
Hand-off set                    ``build/handoff``               ``build/g1100/handoff``
==============================  ==============================  ==============================

The latency bound holds only while invalid cycles reach the macro singly
and at least 15 cycles apart, that is with at least 14 valid cycles in every
15. At 70.4 GBd of capacity that is a line of at least 70.4 x 14/15 =
65.7 GBd. On the grade the 400ZR line would leave 15% of the cycles invalid,
and a vector could then take 25 cycles. The 400ZR line, and any other line
below 65.7 GBd, must therefore use the 1.0 GHz grade.

The port budgets are the same in picoseconds (see `Timing`_). Inside the
macro the paths between ``apb_clk`` and ``clk``, and those from ``rst_n``,
``apb_presetn`` and the scan pins in the functional mode, are bounded by one
core period, 0.909 ns in the grade. The reset rules of `Clocks and resets`_
hold as given in ``clk`` cycles. A ``THRESHOLD`` write that completes
before edge E + 72 applies from the first accepted vector on the grade too.
Its own load lands three APB cycles ahead of the reload that it delays, and
on the grade that reload may land after E + 72, by E + 75, carrying the same
value (specification, section "Core reset alone"). The testbench's restart
run checks the rule on the grade.

The grade's power goal is 176.0 mW at the top, tiles included, about
0.25 A at 0.7 V, and 9.5 mW a tile. The static drop keeps the split of
`Supply`_, 1.5% in the top and 1.5% in each tile, with the SRAMs taken at
2.75 mW. In the release build ("tile g1100 signoff 1", "top g1100 signoff
1") the grade drew 171.16 mW at the top, tiles included, and 9.150 mW a
tile, with a static drop of 0.87% in the top and 0.25% in a tile (1.12%
together). Its setup at SS is +39.2 ps at the top and +40.8 ps in the tile,
its hold at FF +7.3 and +8.3 ps. The top's timing model puts the earliest
clock arrival behind ``clk`` at 305.0 ps at SS and 189.4 ps at FF, and the
routed top's earliest sink, a tile's register, comes 1.6 and 0.9 ps before
it. The scan chains are the 1.0 GHz grade's: 17 at the top, chains
``2t`` and ``2t+1`` through tile ``t``.

Take the grade's own hand-off set, which ``make GRADE=g1100 handoff``
gathers into ``build/g1100/handoff`` under the same file names as the
1.0 GHz grade's, and ``make GRADE=g1100 handoff-check`` reads back. Its
constraints are written from ``constraints/azalea_cpr_g1100.func.sdc`` and
``constraints/azalea_cpr_g1100.shift.sdc``. The two grades' LEFs are held
to the same outline and pins, but their Liberty, netlists, parasitics and
constraints differ, so the views of one grade must never be mixed with
those of the other.

The grade's RTL has release 1.2's function, so the grade has no metal-only
ECO. Its spare cells are placed by the same rules as in the 1.0 GHz grade,
and the grade keeps the same choice for its spare flip-flops. Each is
clocked from the nearest leaf of the core clock's tree, so a change that
uses one needs no clock wiring, and none is on a scan chain. A spare
flip-flop that a later change uses is therefore a register that scan does
not reach, and that change must list it with the scan coverage that it
costs. Putting them on the chains would have made every chain pass through
cells that carry no function and changed the chain order of release 1.2.

What was not checked
--------------------

Besides the limits of the timing views above, these were not checked on the
delivered build of the 1.0 GHz grade:

* The DRC ran on 305 of the die's 1,521 windows in each draw, as the
  sign-off draws them (runs/drc_draws_1.rst gives the further draws). The
  kit has no antenna rules.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins, took the SRAMs as their LEF pins and the tiles at their pins.
* Equivalence was proved with ``scan_en`` at 0 alone, and the search for
  clock-domain crossings left out the shift mode.
* Power leaves out glitches, and the SRAMs' power is the assumed 2.5 mW
  (2.75 mW in the grade ``g1100``).
