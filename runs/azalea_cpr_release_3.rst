Release 1.2: the missing pilot's step as a metal-only ECO, signed off
=====================================================================

Release 1.2 makes a missing pilot count as one ambiguous step in the slip
estimator (*Azalea-CPR specification*, "Slip estimator and decoding mode"),
made as it would reach a block after tape-out: by rewiring spare cells of
the signed-off base in the metal masks alone. The base is the second one
(runs/azalea_cpr_base_2.rst, commit ``ee76313``). One clean ``make signoff``
on a fresh clone of ``02fccc6`` with an empty build folder (``THREADS=4
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, runs "tile signoff 8" and "top
signoff 8") built the base from committed files, found both routed bases
equal to the digests recorded for it (``base-digest``; ``base-digest-bad``
failed on a copy with one cell moved, as it must), applied the ECO and
signed both levels off.

The run took 5,681 s, beside the base's clean build on the same machine,
and passed all 18 of its steps::

    build/cpr_tile/7_final.def: OK
    build/azalea_cpr/7_base.def: OK
    SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  frozen       20 of 20 items passed, 358 s
    PASS  faults       4 of 4 items passed, 142 s
    SIGNOFF PASS azalea_cpr: 31 passed; not applicable: antenna, rebuilt, record
    signoff: 18 passed, 0 failed, 5681 s

The tile is the base's tile, byte for byte, and is signed off as it stands.
The patched top passed every check that applies, ``frozen``, ``equiv``,
``rtl``, ``electrical``, ``faults`` (the four planted faults of the change,
each caught by the bench) and ``goals`` among them. The record of this run
is ``runs/signoff.csv``. ``signoff run --release`` then ran at both levels
on the same build from ``e26393d``, the commit that carries this record,
each with its own output folder, and passed, its record check included::

    SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS azalea_cpr: 32 passed; not applicable: antenna, rebuilt

Those are runs "tile release 3" (1,183 s at 4 cores) and "top release 3"
(3,381 s at 10 cores), side by side.

=============================  ==================  ==================  ===================
Figure                         Patched top         Base 2              Release 1.1
=============================  ==================  ==================  ===================
Setup at SS, sign-off          +38.1 ps            +38.1 ps            +8.3 ps
Setup at SS, flow and flat     +29.7, +29.7 ps     +29.7, +29.7 ps     +0.03, 0.0 ps
Hold at FF, sign-off           +4.9 ps             +4.9 ps             +7.4 ps
Power, workload at TT          156.68 mW           156.68 mW           156.47 mW
Cell area                      9,555.1 um2         9,555.1 um2         9,431.6 um2
Clock skew SS, FF (own)        21.6, 22.3 ps       22.2, 22.3 ps       28.3, 28.6 ps
Flat, center, worst            setup 211.9 ps at   the same            setup 260.7 ps,
                               SS, hold 15.1 ps                        hold 16.1 ps at FF
                               at FF
Delay cells (own)              4,529               4,529               3,994
Branch coverage                97.7%               97.0% (1.1 bench)   97.0%
Electrical limits              met                 met                 met
=============================  ==================  ==================  ===================

Each tile's flat timing through the center on these final layouts, at SS and
FF, is tabled in runs/azalea_cpr_release_4.rst ("Flat timing through the
center, each tile"), from a later build whose final tile and top match this
release's digests.

The patch's paths lie off the worst list: the ambiguity count's D pins keep
168.3 ps of setup or more at SS on the flow's extraction of the final
layout, and the patch's inputs read at most 214.0 ps of slew at SS
(``spare_154_1/A``, the missing pilot's input), against 320 ps. The top's
worst paths are the base's, in the pilot check's derotators. Power rounds
to the base's figure: the patch toggles only on vectors with a missing
pilot.

Own steps of the same run, all passed: the base digest and its failing
copy, the four-state simulations of the RTL and of the final netlists, the
scan shift through the final netlists' 17 and 2 chains (30,843 and 2,103
scan flops), the proofs of both final netlists against rtl/ (12 and 168 s),
every check of ``make checks`` on the patched top (delay cells 176 and
4,529, clock skew 21.6 and 22.3 ps, insertion 368.4 ps, flat timing, SLVT,
drop, spine, spares), the spares' pricing, the spare check seen failing on
a tile without its cluster 0, and the hand-off set with its read-back
(early line +3.4 ps at SS and +1.7 ps at FF against 5 ps), seen failing on
its two bad inputs.

The ECO
-------

The patch (``eco/slip_estimator_patch.tcl``) is 16 gates on registered
signals. The base drives each bit of the ambiguity count with an AO32 whose
A1 input is the next count min(15, M + a) and whose A2 and A3 inputs are
that load's enable, so the register's D equals A1 whenever a missing pilot
adds a step. The patch forms the saturating increment's carries from A1 and
an enable from the missing and valid pilots, the vector token and the
estimator's reset, and one XOR2 a bit puts the new value on D:

    step  = missing & !valid & real_token[13] & local_rst_n
    D'    = D XOR (step & prefix(A1) & (A1 != 15))

The vector's enable is NOR2(valid, !real_token[13]). The first release build
("top signoff 7") formed it as an AND2 of the valid pilot's inverse, whose
nearest load lay 210 um away at the pilot check, and that spare's input
read 0.4625 ns of slew at SS. The base carries the valid pilot's true
polarity to the slip estimator through a chain of buffers, and the patch
now joins it there, at a load pin of the last net of that chain, which one
BUFx2 drives.

The stage (``make`` target ``build/azalea_cpr/7_eco.odb``) takes each gate
from the free spare nearest the cells that drive it, connects it in the
database, and writes the patched DEF. A scratch session reads that DEF,
makes every other net special with its wires as special wires, clock nets
first, and routes the changed nets on M2 and M3. A patch input on a net that
the base wires above M3 is routed as a net of its own from one of that net's
load pins, and joins the net again in the splice. The third part splices the
routes into the patched DEF, and the final stage reads the result as
7_final and stops on any pin over a slew, capacitance or fanout limit.

In the clean build the stage mapped the 16 gates (three NAND2, four NOR2,
five AND2, four XOR2) onto spares of five clusters, at most 18.2 um from the
ambiguity count's registers (11 spares of each type needed lay within the
50 um allowed). The scratch session routed the patch clean in its third
attempt, after two taps had moved to other load pins of their nets.

==============================  =============  ====================================
Figure                          Value          Source
==============================  =============  ====================================
Cells added, removed            0, 0           sign-off ``frozen``
Cells resized, moved            0, 0           sign-off ``frozen``
Nets rerouted                   33             sign-off ``frozen``
Masks changed                   M1, V1, M2,    the patch's routes; ``frozen``
                                V2, M3         holds V3 to V9 and M4 to M9
Spares used, left at the top    16, 1,024      ``make check-spares``
==============================  =============  ====================================

Read from the clean build's base and final DEFs, by comparing each changed
net's route statements layer by layer, the 33 nets differ on M2, V2 and M3, and on
M1 only by the landings of the V1 vias that reach the cells' pins: no M1
wire changed.

The routed pictures of both levels in this folder (``azalea_cpr_route.png``,
``cpr_tile_route.png``) were drawn from this build (``make top-route-image
tile-route-image``).

Rebuilt on a replaced machine
-----------------------------

The machine that built the release was replaced afterwards. On the new
one, ``make signoff`` ran once more from a fresh clone of ``073fdd8``
(``e26393d`` with documents only) into an empty build folder, with the
same settings but without ``--record`` (``THREADS=4 SIGNOFF_CORES=8``),
runs "tile signoff 9" and "top signoff 9". All 18 steps passed in
6,319 s. Both routed bases matched the digests recorded at the base's
sign-off, and every figure of the sign-off equals runs/signoff.csv to the
digits that the record keeps. The sign-off was version 1.6d. Run without ``--record``, its record
check compared the figures with runs/signoff.csv and passed at both
levels::

    build/cpr_tile/7_final.def: OK
    build/azalea_cpr/7_base.def: OK
    SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS azalea_cpr: 32 passed; not applicable: antenna, rebuilt
    signoff: 18 passed, 0 failed, 6319 s

The frozen table read 0 cells added, removed, resized or moved and 33 nets
rerouted, as above, and the project's checks gave the same figures (delay
cells 176 and 4,529, skew 21.6 and 22.3 ps, tile insertion 197.2 ps,
spares 16 used and 1,024 left). ``signoff run --release`` then passed at
both levels from ``073fdd8`` on that build, each with its own output
folder: "tile release 4", SIGNOFF PASS ``cpr_tile`` with 28 checks in
1,116 s at 4 cores, and "top release 4", SIGNOFF PASS ``azalea_cpr`` with 32 checks in 3,922 s
at 10 cores, their record checks included (16 and 17 figures).

What failed or went unchecked
-----------------------------

* Nothing failed in this run.
* The tile has no frozen table: the sign-off refuses a start equal to the
  final layout, and the base digest holds the tile byte for byte.
* The top's hold at FF is +4.9 ps in sign-off, as in the base.
* The SRAM-bound figures are estimates on the SRAM's typical-only view, and
  the DRC reads a fifth of the windows in each draw, as in 1.1.
