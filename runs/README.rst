Runs
====

Each row is one run of the flow that decided something. Slacks are at the slow
corner with 5% derates and the specification's uncertainty. Until the clock
tree is built they use ideal clocks, and until routing they use placement
estimates. A dash marks a figure that the stage reached can't give.

====================  ==========  ===========  ========  ========  ========  ========  =====  =========  ==============================
Run                   Level       Stage        WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area       Record
                                                                   (ps)                          (um2)
====================  ==========  ===========  ========  ========  ========  ========  =====  =========  ==============================
tile synth 1          cpr_tile    synthesis    -45.3     -1052     -         -         -      2,051.7    cpr_tile_synth_1.rst
tile place 1          cpr_tile    placement    -9.9      -9.9      +6.4      -         -      2,284      cpr_tile_place_1.rst
tile early 1          cpr_tile    placement    -         -         -         -         -      -          cpr_tile_early_1.rst
tile synth 2          cpr_tile    synthesis    -42.6     -1464     -         -         -      2,334.8    cpr_tile_place_2.rst
tile place 2          cpr_tile    placement    +56.3     0         +6.4      -         -      2,602      cpr_tile_place_2.rst
tile cts 1            cpr_tile    clock tree   +26.1     0         +10.3     -         -      2,660      cpr_tile_route_1.rst
tile route 1          cpr_tile    routed       +32.9     0         +9.3      0         0      2,660      cpr_tile_route_1.rst
tile signoff 1        cpr_tile    sign-off     +40.8     0         +10.0     0         0      2,639      cpr_tile_route_1.rst
top place 1           azalea_cpr  placement    +57.9     0         +6.4      100       -      -          azalea_cpr_place_1.rst
top place 2           azalea_cpr  placement    -142.9    -1,076    +11.0     9,243     -      -          azalea_cpr_place_1.rst
top place 3           azalea_cpr  placement    +93.3     0         +11.1     145       -      9,113      azalea_cpr_place_1.rst
top early 1           azalea_cpr  placement    -         -         -         -         -      -          azalea_cpr_place_1.rst
top cts 1             azalea_cpr  clock tree   +70.5     0         +10.0     -         -      9,783      azalea_cpr_route_1.rst
top route 1           azalea_cpr  routed       +78.3     0         +13.6     0         0      10,514     azalea_cpr_route_1.rst
top signoff 1         azalea_cpr  sign-off     +89.0     0         +13.3     0         -      10,514     azalea_cpr_route_1.rst
tile signoff 2        cpr_tile    sign-off     +40.8     0         +10.0     0         0      2,639      azalea_cpr_route_2.rst
top cts 2             azalea_cpr  clock tree   +63.8     0         +10.1     -         -      -          azalea_cpr_route_2.rst
top route 2           azalea_cpr  routed       +73.5     0         +13.3     0         0      -          azalea_cpr_route_2.rst
top signoff 2         azalea_cpr  sign-off     +81.7     0         +13.1     0         0      10,314     azalea_cpr_route_2.rst
tile signoff 3        cpr_tile    sign-off     +63.5     0         +9.6      0         0      2,647      azalea_cpr_closure_1.rst
top signoff 3         azalea_cpr  sign-off     +78.8     0         +11.8     0         0      10,134     azalea_cpr_closure_1.rst
tile release 1        cpr_tile    release      +63.5     0         +9.6      0         0      2,647      azalea_cpr_closure_1.rst
top release 1         azalea_cpr  release      +78.8     0         +11.8     0         0      10,134     azalea_cpr_closure_1.rst
tile signoff 4        cpr_tile    sign-off     +84.9     0         +4.3      0         0      2,628      azalea_cpr_recovery_1.rst
top signoff 4         azalea_cpr  sign-off     -         -         -         -         -      -          azalea_cpr_recovery_1.rst
tile signoff 5        cpr_tile    sign-off     +89.7     0         +8.3      0         0      2,622      azalea_cpr_recovery_1.rst
top signoff 5         azalea_cpr  sign-off     +60.1     0         +7.4      0         0      9,573      azalea_cpr_recovery_1.rst
tile signoff 6        cpr_tile    sign-off     +89.7     0         +8.3      0         0      2,622      azalea_cpr_release_1.rst
top signoff 6         azalea_cpr  sign-off     +8.3      0         +7.4      0         0      9,432      azalea_cpr_release_1.rst
tile release 2        cpr_tile    release      +89.7     0         +8.3      0         0      2,622      azalea_cpr_release_1.rst
top release 2         azalea_cpr  release      +8.3      0         +7.4      0         0      9,432      azalea_cpr_release_1.rst
tile base 1           cpr_tile    sign-off     +62.8     0         +7.2      0         0      2,643      azalea_cpr_base_1.rst
top base 1            azalea_cpr  sign-off     +38.1     0         +4.9      0         0      9,555      azalea_cpr_base_1.rst
tile signoff 7        cpr_tile    sign-off     +62.8     0         +7.2      0         0      2,643      azalea_cpr_release_2.rst
top signoff 7         azalea_cpr  sign-off     +38.1     0         +4.9      0         0      9,555      azalea_cpr_release_2.rst
tile base 2           cpr_tile    sign-off     +62.8     0         +7.2      0         0      2,643      azalea_cpr_base_2.rst
top base 2            azalea_cpr  sign-off     +38.1     0         +4.9      0         0      9,555      azalea_cpr_base_2.rst
tile signoff 8        cpr_tile    sign-off     +62.8     0         +7.2      0         0      2,643      azalea_cpr_release_3.rst
top signoff 8         azalea_cpr  sign-off     +38.1     0         +4.9      0         0      9,555      azalea_cpr_release_3.rst
tile release 3        cpr_tile    release      +62.8     0         +7.2      0         0      2,643      azalea_cpr_release_3.rst
top release 3         azalea_cpr  release      +38.1     0         +4.9      0         0      9,555      azalea_cpr_release_3.rst
tile signoff 9        cpr_tile    sign-off     +62.8     0         +7.2      0         0      2,643      azalea_cpr_release_3.rst
top signoff 9         azalea_cpr  sign-off     +38.1     0         +4.9      0         0      9,555      azalea_cpr_release_3.rst
tile release 4        cpr_tile    release      +62.8     0         +7.2      0         0      2,643      azalea_cpr_release_3.rst
top release 4         azalea_cpr  release      +38.1     0         +4.9      0         0      9,555      azalea_cpr_release_3.rst
tile g1100 place 1    cpr_tile    placement    +47.3     0         -         -         -      -          azalea_cpr_g1100_closure_1.rst
top g1100 place 1     azalea_cpr  placement    +32.1     0         -         -         -      -          azalea_cpr_g1100_closure_1.rst
tile g1100 route 1    cpr_tile    routed       +38.1     0         +8.2      0         0      2,741      azalea_cpr_g1100_closure_1.rst
top g1100 route 1     azalea_cpr  global       +29.4     0         +10.2     1         -      -          azalea_cpr_g1100_closure_1.rst
top g1100 route 2     azalea_cpr  routed       +25.7     0         +10.2     0         0      -          azalea_cpr_g1100_closure_1.rst
tile g1100 route 2    cpr_tile    routed       +42.7     0         +5.1      0         0      -          azalea_cpr_g1100_closure_1.rst
tile g1100 route 3    cpr_tile    routed       +30.1     0         +6.8      0         0      -          azalea_cpr_g1100_closure_1.rst
tile g1100 route 4    cpr_tile    routed       +30.6     0         +7.8      0         0      2,746      azalea_cpr_g1100_closure_1.rst
tile g1100 route 5    cpr_tile    routed       +33.4     0         +8.0      0         0      -          azalea_cpr_g1100_closure_1.rst
tile g1100 route 6    cpr_tile    routed       +34.7     0         +10.0     0         0      2,682      azalea_cpr_g1100_closure_1.rst
tile g1100 trial 1    cpr_tile    sign-off     +40.8     0         +8.3      0         0      2,661      azalea_cpr_g1100_closure_1.rst
top g1100 trial 1     azalea_cpr  sign-off     -         -         -         -         -      -          azalea_cpr_g1100_closure_1.rst
top g1100 route 3     azalea_cpr  routed       +50.6     0         +10.3     0         0      -          azalea_cpr_g1100_closure_1.rst
top g1100 route 4     azalea_cpr  routed       +30.1     0         +10.3     0         0      -          azalea_cpr_g1100_closure_1.rst
tile signoff 10       cpr_tile    sign-off     +62.8     0         +7.2      0         0      2,643      azalea_cpr_release_4.rst
top signoff 10        azalea_cpr  sign-off     +38.1     0         +4.9      0         0      9,555      azalea_cpr_release_4.rst
tile g1100 signoff 1  cpr_tile    sign-off     +40.8     0         +8.3      0         0      2,661      azalea_cpr_release_4.rst
top g1100 signoff 1   azalea_cpr  sign-off     +39.2     0         +7.3      0         0      9,655      azalea_cpr_release_4.rst
tile g1100 release 1  cpr_tile    release      +40.8     0         +8.3      0         0      2,661      azalea_cpr_release_4.rst
top g1100 release 1   azalea_cpr  release      +39.2     0         +7.3      0         0      9,655      azalea_cpr_release_4.rst
top flat 1            azalea_cpr  flat         +29.7     0         +10.3     -         -      -          azalea_cpr_release_4.rst
top g1100 flat 1      azalea_cpr  flat         +30.1     0         +10.1     -         -      -          azalea_cpr_release_4.rst
====================  ==========  ===========  ========  ========  ========  ========  =====  =========  ==============================

Runs 1 are at ``NUM_PHASES`` = 16 and runs 2 at 20. The synthesis slacks come
from its timing report with ideal wires sized by fanout. By the layout
estimate both netlists met the clock, with 1 and 2 ps to spare.

Top runs 1 to 3 are at 20 phases, with bounding boxes of 414.72, 362.88 and
380.16 um. Their overflow is that of a trial global route after placement, in
tracks, and none of it lies in the spine bands of runs 1 and 3. The top's
area counts its standard cells without taps, SRAMs or tiles.

From the clock tree on, both corners are timed together and the hold column
is at FF, where hold is tightest once it is repaired. The routed slacks come
from the flow's own extraction, and the sign-off row from the sign-off's
(``make tile-signoff``), whose area counts cells without taps.

The top's rows from the clock tree on are its final build, whose placement
reached +3.1 ps with the scan parts behind the tiles. Its routed row is after
the ECO, and the sign-off row is from the run of every group but DRC on that
layout.

Runs 3 are the clean build: ``make signoff`` from an empty build folder on
commit ``78f5b3e``, with the M9 straps taken from the tiles' places and the
redundant resets removed. The release runs read the same build from commit
``07c5cde``, which adds only that run's record.

Runs 2 of the top and the tile's second sign-off were the earlier
builds: the tile rebuilt from a clean build folder (its sign-off figures equal
those of its first sign-off run), and the top with the 10.8 um mesh and the
clock tree with its advance gates at the root.

Runs 4 and 5 are the clean builds of the 1.1 candidate, ``make signoff`` from
an empty build folder. Runs 4, on commit ``a4888e6``, failed: the tile missed
its power goal (8.505 mW against 8.46) and the top's crossing check found a
scan link that the second stitch had wired through a shared inverter, so the
top's run was stopped there. Runs 5, on commit ``6248008``, passed at the tile
and missed at the top only the power goal (157.01 mW against 156.5).

Runs 6 are the clean build of release 1.1, ``make signoff`` from an empty
build folder on commit ``e4d14eb``, which adds the power recovery of the
top's ECO stage and the read-back's new insertion lines to ``6248008``. Both
levels passed. The release runs 2 read the same build from commit
``f81cee3``, which adds that run's record and the pricing of the delay cells
by class (``scripts/delay_cell_power.py``), which the sign-off does not read.

Runs "tile base 1" and "top base 1" are the clean build of release 1.2's
first base, ``make signoff`` from an empty build folder on commit
``189976f``; the top missed the slew limit on one pin. Runs "tile base 2" and
"top base 2" are the clean build of the second base, commit ``ee76313``,
which adds the closing round for the electrical limits; both levels passed.
Runs 7 are the first clean build of release 1.2 on commit ``8dbead0``, whose
patch broke the slew limit on a spare's input; runs 8 the second, on commit
``02fccc6``, on the second base with the patch's input taken in its true
polarity, which passed at both levels. The release runs 3 read that build
from commit ``e26393d``, which adds that run's record.

Runs 9 rebuilt release 1.2 on a replaced machine: ``make signoff`` from an
empty build folder on commit ``073fdd8``, which adds only documents to
``e26393d``, without ``--record``. Both bases matched their digests and
every figure matched the record. The release runs 4 read that build from
the same commit.

The runs named g1100 are the 1.1 GHz grade's, at 0.909 ns: its first
builds and closure in development builds (runs/azalea_cpr_g1100_closure_1.rst)
and its release build. Runs "tile signoff 10" and "top signoff 10" are the
1.0 GHz grade's part of the same clean build of ``8ab7a9e``, which gave
release 1.2's layouts and figures again.

Runs "top flat 1" and "top g1100 flat 1" are the flat timing check of both
grades' released final layouts, rebuilt from an empty build folder on commit
``26952e9``, whose layout inputs are ``8ab7a9e``'s; the 1.0 GHz grade's
final layouts matched their digests. They give each tile's slack through
the center.
