Release 1.2: the missing pilot's step as a metal-only ECO
=========================================================

Release 1.2 makes a missing pilot count as one ambiguous step in the slip
estimator (*Azalea-CPR specification*, "Slip estimator and decoding mode"),
made as it would reach a block after tape-out: by rewiring spare cells of
the signed-off base in the metal masks alone. One clean ``make signoff`` on
a fresh clone of ``8dbead0`` with an empty build folder (``THREADS=4
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, runs "tile signoff 7" and "top
signoff 7") built the base from committed files, found both routed bases
equal to the digests recorded at the base's sign-off (``base-digest``;
``base-digest-bad`` failed on a copy with one cell moved, as it must),
applied the ECO and signed both levels off.

The run passed 16 of its 18 steps. The tile, the base's own, is signed off
(SIGNOFF PASS ``cpr_tile``, 27 checks). The patched top is not: 30 of its
checks passed, ``frozen``, ``equiv``, ``rtl``, ``faults``, ``goals`` and
``drc`` among them, and ``electrical`` failed on two pins::

    FAIL  electrical   7 of 13 items passed, 363 s
      fail slew/func/SS: 2 pins over; worst spare_76_2/A 0.4625 ns (at most 0.32), u_phase_network.center_cost[1418]$_DFF_P_/D 0.3225 ns (at most 0.32)
      fail slew/func/TT: 1 pins over; worst spare_76_2/A 0.4054 ns (at most 0.32)
      fail slew/func/FF: 1 pins over; worst spare_76_2/A 0.38 ns (at most 0.32)
    PASS  frozen       20 of 20 items passed, 517 s
    PASS  faults       4 of 4 items passed, 155 s
    SIGNOFF FAIL azalea_cpr (not signed off): 30 passed; failed: electrical

The second pin is the base's ("top base 1"). The first is the patch's own:
``spare_76_2`` (vector_open) takes the valid pilot's inverse from a net
that an INVx2 drives to seven loads with 46 fF, and no stage of the flow
checked slew after the metal-only ECO. This record first gave the joint as
a load pin 12.7 um from the spare; a later reading of the routed top found
the nearest load of that polarity, ``rebuffer13746/A``, 210 um away at the
pilot check's end of the net, whose loads already read 294 to 310 ps. The
next build takes the valid pilot in its true polarity, which the base
carries to the slip estimator (runs/azalea_cpr_release_3.rst). The hand-off read-back failed its early clock line at both
corners, as in the base. Because of these misses ``signoff run --release``
was not run; the misses stand in ``signoff/pending``.

=============================  ==================  ==================  ===================
Figure                         Patched top         Base                Release 1.1
=============================  ==================  ==================  ===================
Setup at SS, sign-off          +38.1 ps            +38.1 ps            +8.3 ps
Setup at SS, flow and flat     +29.7, +29.7 ps     +29.7, +29.7 ps     +0.03, 0.0 ps
Hold at FF, sign-off           +4.9 ps             +4.9 ps             +7.4 ps
Power, workload at TT          156.68 mW           156.68 mW           156.47 mW
Cell area                      9,555.0 um2         9,555.0 um2         9,431.6 um2
Clock skew SS, FF (own)        21.6, 22.3 ps       22.2, 22.3 ps       28.3, 28.6 ps
Flat, center, worst            setup 211.9 ps,     the same            setup 260.7 ps,
                               hold 15.1 ps at FF                      hold 16.1 ps at FF
Delay cells (own)              4,529               4,529               3,994
Branch coverage                97.7%               97.0% (1.1 bench)   97.0%
=============================  ==================  ==================  ===================

The patch's paths end with +32.8 ps or more of setup at SS in the flow and
lie off the worst list; the top's worst paths are the base's, in the pilot
check's derotators. Power rounds to the base's figure: the patch toggles
only on vectors with a missing pilot.

Own steps of the same run: the base digest and its failing copy, the
four-state simulations of the RTL and of the final netlists, the scan
shift through the final netlists' 17 and 2 chains, the proofs of both final
netlists against rtl/ (17 and 193 s), every check of ``make checks`` on the
patched top, the spares' pricing, the spare check seen failing, and the
hand-off set, all passed; the hand-off read-back failed as above.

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

The stage (``make`` target ``build/azalea_cpr/7_eco.odb``) takes each gate
from the free spare nearest the cells that drive it, connects it in the
database, and writes the patched DEF. A scratch session reads that DEF,
makes every other net special with its wires as special wires, clock nets
first, and routes the changed nets on M2 and M3. A patch input on a net that
the base wires above M3 is routed as a net of its own from one of that net's
load pins, and joins the net again in the splice. The third part splices the
routes into the patched DEF, and the final stage reads the result as
7_final.

In the clean build the stage mapped the 16 gates onto spares of six
clusters, at most 18.2 um from the ambiguity count's registers (11 spares of
each type needed lay within the 50 um allowed), and routed 34 nets: the 16
new ones, the four D nets, six spare tie nets, five nets wired on M1 to M3
alone that gained a patch input and were routed again whole, and three nets
wired above M3 that a tap joins at one of their load pins, whose own wires
stay. The scratch session routed the patch clean in its second
attempt; in the first, one tap's load pin had no access point beside its
own net's wires.

==============================  =============  ====================================
Figure                          Value          Source
==============================  =============  ====================================
Cells added, removed            0, 0           sign-off ``frozen``
Cells resized, moved            0, 0           sign-off ``frozen``
Nets rerouted                   34             sign-off ``frozen``
Masks changed                   M1, V1, M2,    the patch's routes; ``frozen``
                                V2, M3         holds V3 to V9 and M4 to M9
Spares used, left at the top    16, 1,024      ``make check-spares``
==============================  =============  ====================================

Four tries on the way
---------------------

=====================================  ===========================  ====================
Patch                                  Base                         Setup at SS, flow
=====================================  ===========================  ====================
Carries in a ripple from D             first development base       -30.0 ps
Carries in parallel from D             first development base       -18.8 ps
The same, spares chosen by their       first development base       +29.9 ps (the
inputs, upper bits first                                            base's worst path)
The same                               the base that was signed     -3.6 ps
                                       off (D at 1,082 ps)
Carries from A1, one XOR2 after D      the base that was signed     +29.7 ps (the
                                       off                          base's worst path)
=====================================  ===========================  ====================

The base's D arrives late, from the valid pilot's route across the die (it
leaves the pilot check at x = 140 um and reaches the estimator at x = 370 um
through eleven buffers and inverters), so every gate after D counted. The
proof of the final netlist against rtl/ (``make final-equiv``) and the
sign-off's ``equiv`` and ``rtl`` confirm that A1 is the next count wherever
the patch reads it.

Two faults of the routing were found on the way and fixed before the clean
build: two patch inputs on one net had a tap each on the same load pins, and
an access fault moved every tap in the first attempt, which sent a 183 um
net to be routed again whole; the splice then kept that net's old wires
beside its new ones, and the sign-off's routing check found three cut
shorts. A net's inputs now share one tap, and only the pin that the router
names moves on. The tile's frozen table was dropped: the sign-off refuses a
start equal to the final layout, and the base digest holds the tile byte
for byte.

What failed or went unchecked
-----------------------------

* The two slew misses above, and the hand-off read-back's early clock line.
* ``signoff run --release`` was not run, since the top is not signed off.
* The tile has no frozen table (see above); the base digest stands in.
* The patch's slew was not checked in the ECO stage itself; the sign-off
  found it.
* The SRAM-bound figures are estimates on the SRAM's typical-only view, and
  the DRC reads a fifth of the windows in each draw, as in 1.1.
