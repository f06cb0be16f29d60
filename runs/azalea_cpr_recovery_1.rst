Release 1.1: hold cells, area and power recovered
=================================================

Release 1.0 closed with 14,579 delay cells at the top and 461 in each tile,
20% of the top's cells. Release 1.1 keeps its RTL, model, test cases, testbench
and constraints and changes only the clock tree, scan and repair steps of the
flow. In its clean build the top holds 3,989 delay cells and each tile 171. This record gives
the cause of the excess, the fix of each class with the trials that decided
it, and the clean build that signs the release off. Trial figures come from
builds of the flow as it stood at each trial, at ``7_final`` unless marked.

Where the excess came from
--------------------------

Every class of the 1.0 top ended well above the 10 ps hold margin at FF (the
input ports at 41.6 ps on average, the scan links at 34.2 ps), so we first
looked for the stage that put the excess in. We timed every hold end of the
1.0 build at FF at each checkpoint, each with the parasitics that its own
stage used (``5_cts`` on placement estimates after its repair, ``6_1_global``
on global routes after its repair, ``6_route`` on the ECO's extraction, and
the final netlist on the final SPEF). Mean slack in ps:

===========================  =======  ==========  ========  =====
Class                        5_cts    6_1_global  6_route   Final
===========================  =======  ==========  ========  =====
Input ports                  20.0     35.9        37.2      41.6
Scan links                   23.8     25.7        25.8      27.3
SRAM inputs                  43.1     47.2        48.4      49.5
Other register paths         60.2     62.3        60.5      62.9
===========================  =======  ==========  ========  =====

The input ports gained 16 ps between the tree stage and the global route. At
the tree stage the estimates price every clock wire on M5, and on global
routes the trunks are priced by their own layers. Against the mean arrival
that the port budgets count from, the west edge's input registers then came
later, so hold cells sized at the tree stage were sized for the wrong skew.
A path such as ``eq_symbol_i[22]`` met hold at the tree stage with 20.9 ps,
missed by 1.2 ps on global routes, and left the route stage's repair with an
HB4 and an HB3 and 83.5 ps of slack.

That overshoot is the larger cause. We repaired hold on the 1.0 tree stage's
database, globally routed, with each setting of the repair alone:

=================================  ===========  ==================  ===========
Hold repair                        Cells added  Input ports, mean   Least slack
=================================  ===========  ==================  ===========
Margin 10 ps, as in 1.0            10,883       30.9 ps             10.0 ps
Margin 10 ps, missed ends only     5,484        17.7 ps             10.0 ps
Margin 10 ps, aim 0 past it        10,883       30.9 ps             10.0 ps
Margin 5 ps                        9,834        30.3 ps             5.3 ps
=================================  ===========  ==================  ===========

By default the repair also keeps slack in hand at ends that already meet the
margin, and that doubled the cells for the same 10 ps at every end. Dropping
the tree stage's hold repair alone, with the 1.0 settings otherwise, took the
top from 14,585 to 14,276 hold cells, so most of the excess lay in the
repair's setting and not in the stage.

The fix is in two parts. Hold is repaired from the global route on, no longer
at the tree stage, and every hold repair pads only the ends that miss its
margin (``repair_hold`` in ``flow/common/stages.tcl``, with its setting in
the repair hook, tools/README.rst).

Fixes by class
--------------

Scan links were the largest class. The chains were stitched by location, so
neighbours often hung on different gated branches that share only the root,
and each link paid 5% of two 200 ps clock paths to the derates. Once the tree
is built the chains are now stitched again in its order (the plan, "Scan
chains"), and links share their clock path up to a leaf or a sibling. The top
keeps 16 ``clk`` chains of 1,923 to 1,925 flops with the tiles' and chain 16
of 63, and no chain ends on a synchronizer's first stage. Its scan links took
13 delay cells in the clean build, against 5,585 in 1.0.

The SRAMs' own clock buffers are fed one level above their leaves, as the 1.0
trial did. That trial stopped the route stage on one gcell edge, 17 of 16
tracks on M3 at (14.8, 226.3) um under tile 1's south-west corner, where the
west strip's wires leave through the gap above the SRAM row. The input
ports' hold cells crowd that strip. With them halved the same gcell carries
16 of 16, and no gcell overflowed in any 1.1 build. It remains the tightest
spot of the top's route. Where the SRAM's buffer stands decided the skew:

===========================  ===========  ===========  ======================
SRAM buffer                  Skew SS, FF  Delay cells  SRAMs' lead at SS
===========================  ===========  ===========  ======================
Beside the SRAM's pin        31.1, 19.4   4,023        4.7 to 16.4 ps
A quarter of the way         24.7, 17.7   4,640        -0.5 to 15.7 ps
Halfway (taken)              25.3, 18.5   4,348        2.4 to 16.3 ps
Beside its feed's driver     23.0, 18.1   -            -2.9 to 17.0 ps
===========================  ===========  ===========  ======================

Beside the pin, the buffer's wire back to its feed net loaded the delay
line's branch, whose registers came up to 14 ps late. Beside the driver, the
long wire on the buffer's output took the lead from one SRAM.

The input registers were to be clocked no later than the mean arrival. In the
tile that pays, since its input registers feed logic. The tile's tree now
builds them 30 ps ahead of the others (``input_clock_lead``), and they come
24.5 to 29.5 ps ahead at SS and 15.3 to 18.7 ps at FF. Tile trials, at
``7_final``:

==================================================  ===========  ===============
Input registers                                     Delay cells  Skew, SS
==================================================  ===========  ===============
On the tree, 1.1 repair and scan order              444          6.2 ps
Own buffers fed one level above their leaves        279          89.4 ps
Moved onto the net that feeds their leaf            394          63.3 ps
Own BUFx4 beside their leaf                         580          24.0 ps
Built 15 ps ahead by the tree                       308          17.1 ps
Built 30 ps ahead by the tree                       163          6.1 ps, others
==================================================  ===========  ===============

Hand-placed taps loaded the levels above them and made the whole tree later.
Built by the tree, the lead leaves the other registers at 6.1 ps of skew, but
to build it the tree sized 81 of its leaves up to BUFx12 (against 8 BUFx12 in
1.0), and the tile drew 8.505 mW in the first clean build of 1.1, over the
8.46 mW goal. Three trials of that tile, each at ``7_final`` with the sign-off's
power check alone:

=========================================  ===========  =========  ===========
Tile                                       Delay cells  Power mW   Clock mW
=========================================  ===========  =========  ===========
Lead 30 ps, BUFx12 in the tree (first)     163          8.505      0.895
Lead 25 ps                                 218          8.401      0.879
Lead 30 ps, delay cells for hold           181          8.418      0.895
Lead 30 ps, no BUFx12 below the root       171          8.375      0.833
=========================================  ===========  =========  ===========

The last is taken. Its input registers come 23.7 to 28.9 ps ahead at SS and
13.0 to 18.1 ps at FF, its other registers lie within 5.7 ps, and its
insertion is 175.4 ps at SS.

The top's input registers stay at the mean. Each feeds the next register
directly, so a lead only moves the hold requirement onto that path. Built
6, 10, 15 and 30 ps ahead, the route stage added 4,120, 3,358, 4,055 and
3,932 hold cells against 3,286 without. With the leads of 6 and 10 ps the
tree came out 46 to 52 ps later at the tree stage's estimate, its latest
register at 416 and 419 ps against the 400 ps insertion budget. They
capture about 5 ps after the mean arrival at FF, and their paths now keep
about 24 ps of hold slack on average before the clock balance below, against
41.6 ps in 1.0.

Tile outputs and the other register paths took no change of their own. The
repair setting cut them from 1,359 to 207 and from 2,561 to 717 cells before
the clock balance below, which moved some of the hold requirement back onto
register paths (84 and 1,731 cells in the final build). The
tile outputs' large requirement (140.8 ps on average) is real: the tile's
timing view counts its own clock tree in the data path, and flat timing
through the center keeps its margin (below).

The top's clock skew
--------------------

The top's tree is built again against every new set of the tile's views, and
routed it landed between 25 and 39 ps of spread at SS in the builds of 1.1.
The top's own clock check holds the spread of its registers to 30 ps. The
builds and what we tried, in the order tried (spread at SS and FF, ps):

===================================================  ============================  ======================================
Top build                                            Spread                        After balance
===================================================  ============================  ======================================
Tile views with BUFx12 leaves, SRAM buffer halfway   25.3, 18.5
Final tile's views, no balance                       39.2, 34.6                    28.1, 28.5
Tree skew bound of 15 ps                             route stopped on one gcell
Tree buffers at most 60 um apart                     route stopped on one gcell
Tool's tree repair on global routes                  44.6, 32.7
Tool's tree repair on the routed tree                round undone                  (78.6 by its own count)
Leaf buffers resized by their offset alone           39.4, 34.4
Tile views with delay cells for the tile's hold      37.2, 33.9                    26.2, 30.7
Tile views with BUFx12 leaves                        27.8 at SS                    24.9, 20.7
Tile views with a 25 ps lead                         route stopped on one gcell
===================================================  ============================  ======================================

Timed stage by stage, the late subtree lost its time on a few long clock
nets, where the routed wire slowed the edge at the far buffer: one BUFx6f with
1.4 fF of load took 35.7 ps routed against 25.5 ps estimated. Once routed, the
ECO stage now balances the tree (``flow/top/clock_balance.tcl``). Each round
feeds the branch that narrows the spread most from the net above its own, or
else resizes the buffers above the latest and earliest register one step at a
time, or else puts a buffer in front of the earliest branch, each move timed
on the extracted wires. On the final build it raised the input stage's
subtree by 19.5 ps at SS and resized five buffers, for 28.3 ps at SS and
28.7 ps at FF in the clean build. That leaves 1.3 ps of our own budget. The
ECO's hold repair then added 150 cells.

The route stopped three times on one gcell edge over its capacity. The stage
stops on any overflow, so those builds were not routed further, and we did not
look where those edges lay.


Before and after
----------------

Delay cells by class, in the final build against the clean build of 1.0, as
``make delay-cells CHECK_STAGE=7_final`` counts them at FF:

==============================  =======  =======  =====  =====
Class                           Top 1.0  Top 1.1  Tile   Tile
                                                  1.0    1.1
==============================  =======  =======  =====  =====
SRAM inputs                     1,534    1,158
Scan links                      5,585    13       36     9
Input ports                     3,533    2,245
Tile ports, into a tile         3        0        425    157
Tile ports, out of a tile       1,359    41
Other register to register      2,561    530      0      5
No hold path in this mode       4        2
Total                           14,579   3,989    461    171
Area of the delay cells (um2)   1,040.1  344.5    39.2   14.9
==============================  =======  =======  =====  =====

The input ports keep most of what is left: their paths end with 35.3 ps of
hold slack on average against the 10 ps margin, where the smallest delay
cell gives about 20 ps. The SRAM inputs keep 45.5 ps on average with the
SRAMs' own 50 ps hold.

The clean build
---------------

``make signoff`` ran once on a fresh clone of commit ``6248008`` with an empty
build folder, ``THREADS=4 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``, in 5,650 s
(runs "tile signoff 5" and "top signoff 5"). The tile passed, and the top
failed one goal::

    SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 157.01 (at most 156.5)
    SIGNOFF FAIL azalea_cpr (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record

Ten of the twelve steps passed, the proofs of both final netlists among them
(15 and 24 s). The hand-off read-back failed one line::

    FAIL insertion SS: model 323.2 ps, routed top 333.8 ps, -10.6 ps, limit 5 ps
    PASS insertion FF: model 207.5 ps, routed top 212.2 ps, -4.7 ps, limit 5 ps

This record first put that miss down to the port registers and the clock
balance. That was wrong. Timed on the same routed top without the port
drivers, as the views are written, the model's clock tree paths run from the
earliest SRAM clock pin (285.2 ps, ``u_delay_line.u_sram_b1_c3``) to the
tiles' latest registers, while the top's registers lie at 315.8 to 344.1 ps
and its clock gates at 67.8 to 110.7 ps. The model's midway is therefore
pulled down by the SRAMs, which the tree clocks ahead on purpose, and the
line compared it with the registers' mean and left out the clock's 3.9 ps to
the macro's pin. The read-back now holds the model's early end to the routed
earliest sink and times the budgets from both the midway and the registers'
mean (runs/azalea_cpr_release_1.rst). Both misses stood in signoff/pending. A
release allows no open item, so ``signoff run --release`` was not run and 1.1
is not released.

===============================  ==========  ==========  ==========  ==========
Figure                           Tile 1.0    Tile 1.1    Top 1.0     Top 1.1
===============================  ==========  ==========  ==========  ==========
Delay cells                      461         171         14,579      3,989
Cell area (um2)                  2,646.5     2,621.8     10,133.6    9,573.3
Placed and routed cells          19,472      19,170      72,097      62,928
Power at TT (mW)                 8.463       8.375       158.28      157.01
Clock power at TT (mW)           0.765       0.833       8.10        8.17
Setup slack at SS (ps)           +63.5       +89.7       +78.8       +60.1
Hold slack at FF (ps)            +9.6        +8.3        +11.8       +7.4
Skew at SS and FF, own (ps)      5.8, 4.9    5.7, 5.9    24.4, 29.3  28.3, 28.7
Clock insertion at SS (ps)       166.2       175.4       341.0       348.9
Static drop                      0.22%       0.20%       0.80%       0.80%
===============================  ==========  ==========  ==========  ==========

The tile's skew leaves out its input registers, which come 23.7 to 28.9 ps
ahead at SS by design. The top's power fell by 1.27 mW, short of the 1.78 mW
that the goal asks. By the sign-off's power per instance, the tiles draw
0.70 mW less and the delay cells 2.20 mW less (3.55 to 1.35 mW), but the
setup repair's rebuffering draws 0.80 mW more (10,364 cells against 9,812),
the synthesized logic 0.46 mW more (the top is synthesized against the
tile's new views, 45,001 cells against 44,935), the port buffers 0.40 mW more
and the clock 0.07 mW more. Those are where the next attempt must look.
Flat timing through the center keeps at least 264.6 ps of setup at SS and
16.1 ps of hold at FF (tiles 0 and 2), against 303.1 and 26.2 ps in 1.0.

A first clean build, of commit ``a4888e6``, failed twice. The tile drew
8.505 mW against its goal (the BUFx12 leaves above), and the top's crossing
check found a new crossing from ``u_apb_regs.apb_prdata[17]`` into
``u_apb_regs.core_threshold_word[13]``. The second stitch had walked back
from ``scan_out[16]`` through an inverter that the setup repair shared
between the port and the threshold logic, and moved that inverter's input
to the new last flop of the chain. The walk now stops at a cell whose output
has another load (commit ``d310d4b``), and both final netlists prove equal to
the RTL. That run was stopped once the crossing check had failed.

A power recovery after the clean build
--------------------------------------

After the clean build we ran its top's ECO stage once more with a power
recovery after the setup repair (``repair_timing -recover_power 100``), on
the same routed database, and timed and priced it with the sign-off's slack
and power checks alone. It resized 3,768 cells, 3,105 of them down and 507 to
another threshold::

    figures: power_mw=156.47 period_ns=1 setup_slack_ns=0.008346 hold_slack_ns=0.007402

That meets the 156.5 mW goal by 0.03 mW and leaves +8.3 ps of setup slack at
SS against +60.1 ps, with 3,994 delay cells and the skew at 28.3 and 28.6 ps.
The ECO stage now holds that step, but no clean build and no full sign-off
have run with it, so the figures above the line are the clean build's.

Findings of the review of 1.0
-----------------------------

* F-1. The stage summaries now give the worst slack over all path groups and
  name the group (``report_corners`` in ``flow/common/stages.tcl``).
* F-2. The README names releases by commit in a table and no longer speaks of
  a tag.
* F-3. The analysis record's sentence on the SRAMs' clock lead now says that
  the block takes it up itself, as 1.1 does.
* F-4. The top's skew at FF is 28.7 ps by our own check (28.8 ps by the
  sign-off's ``clock_skew_ns``), against 29.3 and 29.9 ps in 1.0, so 1.3 ps of
  the 30 ps remain.
* F-5. ``make final-equiv`` proves both final netlists in ``make signoff``
  (runs/final_equiv_1.rst), and the README states which compare points the
  sign-off leaves to random cycles.

Not checked
-----------

* The trial figures of the tables above come from builds of the flow at the
  time of each trial, some of them with the tile's views of another trial.
  Some clock balance trials ran the ECO stage by hand without the repair
  hook, and only their clock figures are used here.
* The release run was not made from this build (it was made from the
  clean build of ``e4d14eb``, runs/azalea_cpr_release_1.rst), and the
  further DRC draws of 1.0 were not repeated on the 1.1 layout.
