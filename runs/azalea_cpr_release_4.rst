Release 1.3: the 1.1 GHz speed grade g1100 beside the 1.0 GHz grade
====================================================================

Release 1.3 adds a second speed grade of the block, ``g1100``, whose core
clock runs at 0.909 ns for a DSP at 1.1 GHz (*Azalea-CPR specification*,
"Speed grade g1100"). It has release 1.2's function, pipeline, outline, pins,
floorplan and SRAMs, and no RTL of its own. Its flow differs from the
1.0 GHz grade's by grade settings alone (runs/azalea_cpr_g1100_closure_1.rst
gives the causes): the tile synthesized against the 1.0 GHz constraints, the
tile's pins placed from release 1.2's LEF, the tile's tree builder given
47 ps of skew room and leaves of 22 registers (F-8), M3 taken as it is in
the top's global route, and the spine bands counted for the spares' reach.

One fresh clone of ``8ab7a9e`` in ``/work``, with one empty build folder,
built both grades side by side with ``THREADS=4 SIGNOFF_CORES=8``: ``make
signoff`` for the 1.0 GHz grade, with its record check, and ``make
GRADE=g1100 signoff SIGNOFF_FLAGS=--record`` for the grade (runs "tile
g1100 signoff 1" and "top g1100 signoff 1"). The 1.0 GHz grade's run is
runs "tile signoff 10" and "top signoff 10".

1.0 GHz grade
-------------

The run took 8,056 s and passed all 19 of its steps. Its routed bases and its
final routed layouts equal release 1.2's, byte for byte::

    build/cpr_tile/7_final.def: OK
    build/azalea_cpr/7_base.def: OK
    build/cpr_tile/7_final.def: OK
    build/azalea_cpr/7_final.def: OK
    SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS azalea_cpr: 32 passed; not applicable: antenna, rebuilt
    signoff: 19 passed, 0 failed, 8056 s

The first two lines are ``base-digest`` against eco/base.sha256 and the
next two ``final-digest`` against eco/final.sha256, which holds the final
layouts of a build of ``073fdd8``, whose layout inputs are ``e26393d``'s.
The same digest of the final top is among the inputs of that build's
sign-off run ("top signoff 9"). Every figure equals release 1.2's, and the
record check passed at both levels.

Grade g1100
-----------

The run took 7,868 s. Both levels are signed off, and 17 of its 18 steps
passed::

    PASS lef_pins cpr_tile: 0 of 521 pins differ from flow/tile/release_1_2_pins.txt
    PASS lef_pins azalea_cpr: 0 of 2323 pins differ from flow/top/release_1_2_pins.txt
    FAIL lef_pins azalea_cpr: 1 of 2323 pins differ from flow/top/release_1_2_pins.txt (fec_valid)
    SIGNOFF PASS cpr_tile_g1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS azalea_cpr_g1100: 30 passed; not applicable: frozen, antenna, rebuilt, record
    signoff: 17 passed, 1 failed, 7868 s

The third line is ``lef-compare-bad``, which must fail. The record check
was not applicable because this run wrote the grade's figures into
runs/signoff.csv. The failed step was ``final-checks``: its IR-drop share
check matched each report to the 1.0 GHz level names and found no figure
for either level. The check now takes the grade's names (commit
``29b0e3f``), and ``make GRADE=g1100 final-checks`` run again on the same
build passed all seven checks::

    PASS ir_drop cpr_tile_g1100: 0.25%, share 1.5%
    PASS ir_drop azalea_cpr_g1100: 0.87%, share 1.5%
    PASS ir_drop all levels: 1.12%, limit 3% per rail

The other steps passed on the first run: both final netlists proved equal
to the RTL (verdict EQUIVALENT), the scan shift through the tile's 2 chains
and the top's 17 (SCAN PASS, 0 mismatches), the four-state runs of the RTL
and of the final netlists (FOUR-STATE PASS), the spares' power and the
spare check's bad case, and the hand-off set with its read-back and its bad
cases. The hand-off read-back's early line reads +1.6 ps at SS and +0.9 ps
at FF against 5 ps. The four faults of release 1.2 are ``[[fault]]``
entries of the grade's top, and each fails the bench.

Figures
-------

Release 1.2 scaled to 1.1 GHz takes its power times 1.1 and its slack less
91 ps. The tile's figures come from its sign-off, the own checks from
``make GRADE=g1100 final-checks``.

=============================  ===============  ===============  ================  ===================
Figure                         g1100            Release 1.2      1.2 at 1.1 GHz    Target
=============================  ===============  ===============  ================  ===================
Top setup at SS, sign-off      +39.2 ps         +38.1 ps         -52.9 ps          at least +15 ps
Tile setup at SS, sign-off     +40.8 ps         +62.8 ps         -28.2 ps          at least +15 ps
Top setup at SS, flow          +30.1 ps         +29.7 ps                           steered
Top hold at FF, sign-off       +7.3 ps          +4.9 ps                            met
Tile hold at FF, sign-off      +8.3 ps          +7.2 ps                            met
Top power, tiles included      171.16 mW        156.68 mW        172.35 mW         at most 176.0 mW
Tile power                     9.150 mW         8.368 mW         9.205 mW          at most 9.5 mW
Top cell area                  9,654.6 um2      9,555.1 um2                        at most 10,250 um2
Tile cell area                 2,661.1 um2      2,643.0 um2                        at most 2,780 um2
Delay cells, tile and top      189, 3,292       176, 4,529                         230, 7,289
Clock skew SS and FF, top      22.8, 22.5 ps    21.6, 22.3 ps                      30 ps
Clock skew SS and FF, tile     14.1, 9.2 ps     7.5, 7.0 ps                        30 ps
Clock insertion, tile          182.5 ps         197.2 ps                           190 ps (F-8)
Clock insertion, top           344.7 ps         368.4 ps                           400 ps
Flat, whole top                setup +30.1 ps   setup +29.7 ps                     met at SS
                               at SS
Flat, center, each tile        setup 246.1 and  setup 211.9 and                    met at SS and FF
                               508.3 ps, hold   578.7 ps, hold
                               45.8 and 15.4    50.6 and 15.1
                               ps (SS, FF)      ps (SS, FF)
SLVT share, tile, top, all     8.4, 6.3, 7.8%   6.0, 2.9, 5.1%                     at most 32%
Static IR drop, tile, top      0.25, 0.87%      0.20, 0.80%                        1.5% each, 3%
                               (1.12% both)     (0.99% both)
Spares, tile                   202, 1.03%,      202, 1.04%,                        15 um, about 1%
                               11.0 um          11.1 um
Spares, top                    1,214, 1.92%,    1,040, 1.61%,                      25 um, about 1%
                               23.3 um          24.6 um
Spine overflow                 0 and 0          0 and 0                            0
Router and DRC violations      0 and 0          0 and 0                            0
Throughput, latency            64, 23 cycles    64, 23 cycles                      64, at most 24
=============================  ===============  ===============  ================  ===================

The grade's top power is under release 1.2 scaled, and the SRAMs, taken at
2.75 mW, give 22.0 of it. The tile draws 9.150 mW, 0.35 mW under its goal.
The drop is the first estimate that takes the SRAMs at 2.75 mW.

``signoff run --release`` then ran at both grade levels on the same build
from ``ca5107e``, the commit that carries this record, each with its own
output folder, side by side, and passed, its record check included::

    SIGNOFF PASS cpr_tile_g1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS azalea_cpr_g1100: 31 passed; not applicable: frozen, antenna, rebuilt

Those are runs "tile g1100 release 1" (1,685 s at 4 cores) and "top g1100
release 1" (4,200 s at 10 cores).

runs/azalea_cpr_g1100_route.png is the grade's routed top from this build
(``make GRADE=g1100 top-route-image``), drawn as runs/azalea_cpr_route.png
draws the 1.0 GHz grade's.

Flat timing through the center, each tile
-----------------------------------------

The figures above give the least slack over the eight tiles. Each tile's
own figures come from the project's flat timing check on the released
layouts of both grades, rebuilt in one fresh clone of ``26952e9`` in
``/work`` with one empty build folder and ``THREADS=4``, both grades side by
side (``make final-digest``, then ``make CHECK_STAGE=7_final check-flat``,
and the grade's routed levels with ``make GRADE=g1100 CHECK_STAGE=7_final
check-flat``; 12 minutes each; runs "top flat 1" and "top g1100 flat 1"). The layout inputs of ``26952e9`` are those
of ``8ab7a9e``. The 1.0 GHz grade's final tile and top matched
eco/final.sha256, so they are release 1.2's byte for byte; the grade has no
digest of its own, and its least slacks equal those that the release
build's final checks gave (above). Each row is the tile's worst path into the center or out of it
(``cost_out`` to the center's registers, the center's registers to the
tile's ``phase_`` input registers), slack in ps, all passing:

========  =======  =======  =======  =======  =======  =======  =======  =======
Tile      1.0 GHz  1.0 GHz  1.0 GHz  1.0 GHz  g1100    g1100    g1100    g1100
          setup    hold     setup    hold     setup    hold     setup    hold
          SS       SS       FF       FF       SS       SS       FF       FF
========  =======  =======  =======  =======  =======  =======  =======  =======
u_tile_0  211.9    157.3    578.7    95.7     246.1    130.3    523.5    65.5
u_tile_1  463.9    64.3     704.4    24.3     385.7    68.7     609.1    38.1
u_tile_2  429.1    69.1     680.6    21.0     375.1    51.7     605.6    21.0
u_tile_3  519.1    72.6     719.0    23.6     413.9    45.8     638.3    15.4
u_tile_4  393.7    69.1     664.3    20.3     335.9    79.6     560.2    31.1
u_tile_5  413.9    79.8     663.8    27.7     274.0    53.4     545.3    19.3
u_tile_6  622.0    50.6     795.8    15.1     476.6    51.7     658.3    25.7
u_tile_7  294.9    72.1     594.6    27.4     262.7    46.9     508.3    20.7
========  =======  =======  =======  =======  =======  =======  =======  =======

Over the whole flat design the 1.0 GHz grade's worst setup is 29.7 ps at SS
and its worst hold 10.3 ps at FF; the grade's are 30.1 ps and 10.1 ps. The
check's report, ``checks/7_final_flat_timing.rpt`` of the top, also gives
the links from tile to tile and the path behind each worst slack. The
drivers that it finds without parasitics (3,069 in the 1.0 GHz grade, 3,220
in the grade) are outputs that drive nothing: the spare cells' outputs, the
adders' unused carry and sum outputs, and two tie cells of the top's spares.

Path classes and RTL
--------------------

No RTL differs between the grades: every class of path met the grade's
floor by placement, sizing and SLVT, so no report called for a change of
RTL. The classes that release 1.2 left with less than 106 ps, and how the
grade closed each, are in runs/azalea_cpr_g1100_closure_1.rst. In sign-off
the tile's worst path is a derotator product and the top's worst lies in the
phase network.

What failed or went unchecked
-----------------------------

* ``final-checks`` failed once on the release build, as above.
* The top's spares are 1.92% of its cells, above the 1% first planned and
  release 1.2's 1.61%, close to the check's 2%.
* The DRC reads a fifth of the die's windows in each draw. SRAM-bound
  timing, power and drop are estimates on the SRAM's typical-only view. No
  design above has placed either grade's LEF.
* On the grade a reload of the thresholds that a write has delayed can land
  after the core's start, by E + 75, with the value that the write's own
  load has already brought (specification, "Core reset alone").
