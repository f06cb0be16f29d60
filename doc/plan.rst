Azalea-CPR specification
========================

Azalea-CPR recovers the carrier phase of one polarization of a 400ZR
coherent receiver. Every clock cycle it can take one vector of 64 equalized
16QAM symbols, estimate the phase by blind phase search (BPS) over eight lane
groups, resolve the quadrant with the pilots, derotate the raw symbols that an
SRAM delay line has held meanwhile, and hand the FEC the derotated symbols
with their quadrant bits. The block runs at 1.0 GHz on ASAP7 and is hardened
once as an L-shaped macro, which the DSP places once for each polarization.
A second speed grade of the same macro runs at 1.1 GHz (`Speed grade
g1100`_).

This document is the specification. The ports and registers are tabulated in
*Azalea-CPR interface*, and the reference model in model/ follows this
document bit for bit.

Terms and numbers
-----------------

=========================  =====================================================
Term                       Meaning
=========================  =====================================================
vector                     The 64 symbols that arrive together with
                           ``eq_valid`` high. Lane ``l`` uses bits
                           ``8l+7:8l`` of ``eq_symbol_i`` and ``eq_symbol_q``.
real vector                A vector that entered while the core was out of
                           reset. Only real vectors change state or reach the
                           outputs.
lane group ``t``           Lanes ``8t`` to ``8t+7``, owned by tile ``t``
                           (``u_tile_t``), ``t`` = 0 to 7.
previous, next             The neighboring real vector. Invalid cycles in
                           between do not count.
``N``                      ``NUM_PHASES``, test phases per quadrant: 20,
                           chosen from the first synthesis (12 to 20
                           allowed).
pilot lane                 Lane ``fs_pilot_lane`` of a vector that comes with
                           ``fs_pilot_valid`` high.
valid pilot                A pilot lane whose derotated symbol is not the
                           origin.
=========================  =====================================================

Symbols are two's complement. The 16QAM levels are ±16 and ±48 on each axis.
Throughout this document ``>>>`` is an arithmetic shift right (rounding toward
minus infinity), ``mod 4`` gives 0 to 3, and ``sat(x, lo, hi)`` clips ``x``
to the range.

Function
--------

The function is defined per real vector. Cycle timing follows in
`Pipeline`_.

Phase table
~~~~~~~~~~~

The test phases are ``phi(b) = b * (pi/2) / N`` for ``b`` = 0 to ``N-1``,
evenly spread over one quadrant. Two integer tables hold them, one for the
search and one for derotation::

    Cs(b) = rnd(cos(phi(b)) * 64)     Ss(b) = rnd(sin(phi(b)) * 64)
    Cd(b) = rnd(cos(phi(b)) * 256)    Sd(b) = rnd(sin(phi(b)) * 256)

where ``rnd`` rounds to the nearest integer with ties away from zero, computed
in IEEE double precision. At ``N`` = 20, ``Cs`` runs 64, 64, 63, 62, 61, ...
and ``Cd`` runs 256, 255, 253, 249, 243, ... The tables are generated into
``rtl/cpr_phase_table_pkg.sv`` by ``scripts/gen_phase_table.py`` for every
``N`` from 12 to 20.

Blind phase search in the tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lanes ``8t`` and ``8t+4`` are tile ``t``'s two test symbols. Each is
truncated to 6 bits, ``x = I >>> 2`` and ``y = Q >>> 2`` (-32 to 31), and
rotated back by every test phase::

    rx(b) = (x * Cs(b) + y * Ss(b) + 32) >>> 6
    ry(b) = (y * Cs(b) - x * Ss(b) + 32) >>> 6

The rotated coordinates are rounded (half up) rather than truncated. With
truncation every phase but 0 loses half a unit on average, and the search
then picks index 0 about twice as often as any other.
In this 6-bit scale the 16QAM levels are ±4 and ±12. Each rotated coordinate
``r`` is compared with its nearest level::

    level(r) = 12 if r >= 8;  4 if 0 <= r < 8;  -4 if -8 <= r < 0;  -12 if r < -8
    cost(b)  = (rx - level(rx))^2 + (ry - level(ry))^2

A coordinate of exactly 8 or -8 is equally far from both levels, so the choice
of level does not change the cost. The rotated coordinates lie within -45 to
45, and one symbol's cost is at most 1105 at every ``N`` from 12 to 20. The tile adds its two symbols' costs at
each phase and saturates the sum at 10 bits::

    c[t][b] = min(1023, cost0(b) + cost1(b))

Each tile therefore sends ``N`` x 10 = 200 cost bits to the center.

Window sums and minimum
~~~~~~~~~~~~~~~~~~~~~~~

The central network adds each group's costs to those of its neighbors::

    W[t][b] = c[t-1][b] + c[t][b] + c[t+1][b]

Group 0's left neighbor is group 7 of the previous vector, and group 7's
right neighbor is group 0 of the next vector. The network therefore waits one
vector for the right neighbor of group 7. Before the first real vector after
reset the previous costs are all zero. A window sum is at most 3 x 1023 =
3069 and fits 12 bits, with no saturation.

The fine index of group ``t`` is the phase with the smallest window sum,
ties going to the lower index::

    k[t] = min { b : W[t][b] = min over b' of W[t][b'] }

A window is flat when all ``N`` sums are equal. Its index is then 0.

Unwrap and quadrant carry
~~~~~~~~~~~~~~~~~~~~~~~~~

The index jumps by almost ``N`` when the phase crosses a quadrant boundary.
For each group the step from the previous group is::

    d[t] = k[t] - k[t-1]              (k[-1] is k[7] of the previous vector)
    s[t] = -1 if d[t] >  N/2
           +1 if d[t] < -N/2
            0 otherwise

A step of exactly ``N/2`` in either direction is no quadrant step. ``N/2``
is an integer division wherever it appears. Before the first real vector
after reset ``k[7]`` of the previous vector is 0 and its window counts as not
flat.

The quadrant count of group ``t`` before any pilot correction is::

    S[t] = (s[0] + ... + s[t]) mod 4
    U[t] = (Qc + S[t]) mod 4

where ``Qc`` is the carried count, 0 after reset. The steps within a vector
are summed ahead of time, so the only loop from one vector to the next is the
2-bit carry, which closes in one cycle (see below).

Pilot check and anchoring
~~~~~~~~~~~~~~~~~~~~~~~~~

The pilot lane ``p`` lies in group ``g = p / 8``. Its raw symbol is derotated
by ``phi(k[g])`` alone (quadrant count 0) with the derotation arithmetic
below, and its quadrant ``qp`` is decided. A pilot that derotates to (0, 0)
is missing: it is counted and gives no anchor, and the estimator takes it as
one more ambiguous step (see below). Otherwise it is a valid pilot, and the
count that group ``g`` must take is::

    A = (qp - fs_pilot_quadrant) mod 4

The correction and the counts of the vector are::

    delta = (A - U[g]) mod 4      for a valid pilot, else 0
    Q[t]  = (U[t] + delta) mod 4
    slip  = valid pilot and delta != 0 and an earlier valid pilot since reset

and the carry for the next vector is ``Qc' = Q[7]``. Since
``Q[7] = A - S[g] + S[7]`` with a valid pilot and ``Qc + S[7]`` without one,
the carried count with its pilot correction is a 2-bit select and add, closed
in one cycle. A slip re-anchors the whole vector. The carry starts at 0 after
reset, so the first valid pilot acquires the count rather than correcting it,
and it never counts as a slip.

Slip estimator and decoding mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A step ``t`` is ambiguous when ``N/2 - band <= |d[t]| <= N/2 + band``, or when
the window of group ``t`` or of group ``t-1`` (group 7 of the previous vector
for ``t`` = 0) is flat. ``band`` is the register field ``ambiguity_band``.
``a`` is the number of ambiguous steps in the vector, 0 to 8.

The estimator keeps a 4-bit likelihood ``L``, a 4-bit ambiguity count ``M``
and the decoding mode, all zero (coherent) after reset. With a valid pilot::

    m    = min(15, M + a)
    L'   = min(15, max(0, L - leak) + (slip ? weight : 0) + m)
    M'   = 0
    mode = differential if L' >= threshold, else coherent

Without a valid pilot ``L`` and the mode are kept, and a missing pilot counts
as one more ambiguous step::

    M' = min(15, M + a + 1)     when the vector's pilot is missing
    M' = min(15, M + a)         otherwise

``threshold``, ``weight`` (``slip_weight``) and ``leak`` are register fields.
The mode applies to the vector whose pilot updated it and to every vector up
to the next valid pilot. With one pilot in every 64 symbols a pilot interval
is one vector.

Pilots that keep failing thus raise the likelihood at the next valid pilot.
For example, with the default fields (threshold 8, leak 1) and ``L`` at 0,
eight missing pilots in a row with no other ambiguous step take ``M`` to 8,
and the next valid pilot gives ``L'`` = 8 and differential decoding. Seven
vectors without a pilot flag and with two ambiguous steps each take ``M`` to
14, a missing pilot then takes it to 15, and further missing pilots leave it
at 15. The step is added to ``M`` only, not to the counter of ambiguous
steps.

Derotation, rounding and decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tile ``t`` derotates each of its eight delayed raw symbols (8-bit ``I``,
``Q``) by ``phi(k[t]) + Q[t] * pi/2``. First the fine part, at full
precision (17-bit products)::

    u = I * Cd(k) + Q * Sd(k)
    v = Q * Cd(k) - I * Sd(k)

then the quadrant part, an exact swap and negation before rounding::

    Q[t] = 0: (u, v)       1: (v, -u)       2: (-u, -v)       3: (-v, u)

Each coordinate ``w`` is then rounded to nearest with ties away from zero and
saturated::

    out = sat(sign(w) * ((|w| + 128) >> 8), -128, 127)

The quadrant of an output symbol ``(i, q)`` is decided on half-open quadrants
that map onto each other under a quarter turn:

========  ========================
Quadrant  Region
========  ========================
0         ``i > 0`` and ``q >= 0``
1         ``i <= 0`` and ``q > 0``
2         ``i < 0`` and ``q <= 0``
3         ``i >= 0`` and ``q < 0``
========  ========================

The origin is given quadrant 0. Because the quarter turn is applied before
rounding and the regions turn into each other, the pilot check and the tile
always decide a pilot alike: the tile's pilot lane comes out in quadrant
``(qp - Q[g]) mod 4``, which is ``fs_pilot_quadrant`` after an anchor.

Differential decoding
~~~~~~~~~~~~~~~~~~~~~

Data is differentially encoded per quadrant, and the pilots are known symbols
outside that chain. The decoded quadrant of lane ``l`` is:

* the pilot lane: its quadrant ``q[l]``, in both modes;
* a data lane in coherent mode: ``q[l]``;
* a data lane in differential mode: ``(q[l] - q[r]) mod 4``, where ``r`` is
  the previous data lane, skipping the pilot lane, across tile and vector
  boundaries.

The reference of lane 0 (or lane 1 when lane 0 is the pilot) is the last data
lane of the previous real vector, held in a register of the top on the link
from tile 7 to tile 0. A re-anchor adds ``delta`` to every count of the
vector, which turns each decided quadrant by ``-delta``. The reference is
turned alike, to ``(reference - delta) mod 4``, so a slip costs one symbol.
Every valid pilot with a nonzero delta turns the reference, including the one
that acquires the count after reset. After reset the reference is 0. The
pilot lane is skipped whenever ``fs_pilot_valid`` is high, valid pilot or
missing, because it never carries data.

The FEC therefore gets the absolute quadrants of a coherent vector and the
data of a differential one, and ``fec_differential`` tells it which. For
example, after a data quadrant of 0, the data 1, 1, 1 is sent as quadrants
1, 2, 3. On a clean channel a coherent vector delivers 1, 2, 3 and a
differential one 1, 1, 1.

Outputs
~~~~~~~

Every real vector leaves with:

==========================  ================================================
Output                      Value
==========================  ================================================
``fec_symbol_i``, ``_q``    The derotated symbols, 8 bits a lane
``fec_quadrant``            The decoded quadrants, 2 bits a lane, as
                            `Differential decoding`_ gives them
``fec_slip_likelihood``     ``L`` after this vector's update
``fec_differential``        The mode applied to this vector
``fec_pilot``               1 when the vector had a valid pilot
``fec_slip``                1 when this vector's pilot detected a slip
==========================  ================================================

Slip counters
~~~~~~~~~~~~~

Three 16-bit counters in the core domain saturate at 65535 and clear only on
a core reset: detected slips, missing pilots, and ambiguous steps (``a``
added for each real vector, without the step of a missing pilot). APB reads
them through a snapshot.

Pipeline
--------

The pipeline moves only on real vectors. Two free-running input stages carry
a valid bit, replicated once for each tile and each unit of the top, and that
registered copy is the unit's advance signal. Every later register is behind
a clock gate whose enable is the advance signal. When an invalid cycle reaches
the second stage, every later stage holds for that cycle.

No vector is valid during a reset, so a gate that opened on the advance signal
alone would keep its synchronous reset from the registers behind it. The
units that hold registers with reset values (the delay line, the phase
network, the slip estimator and the output stage) therefore also open their
gates while the core reset is asserted. The feeder, the pilot check and the
tiles have no register with a reset value and no reset, and their gates open
on the advance signal alone. What they hold after a reset never reaches an
output, because the output stage passes only real vectors and none of them
carries anything from one vector to the next.

The table counts register stages from the input pins. Stage ``Rn`` is loaded
at the ``n``-th rising edge after the vector was presented, at full rate.

=======  ========================  =======  ==================================
Stage    Unit                      Level    Work
=======  ========================  =======  ==================================
R1       ``cpr_input_stage``       top      Input and sideband registers, free
R2       ``cpr_input_stage``       top      Valid replication, pilot lane select,
                                            free
R3       ``cpr_feeder``            top      Test symbols to the tiles, raw vector
                                            to the SRAM write registers
R4-R7    ``cpr_bps_cost``          tile     Input register, rotate, cost, add and
                                            saturate (registered ``cost_`` port)
R8       ``cpr_phase_network``     top      Costs at the center
R9       ``cpr_phase_network``     top      Wait for the right neighbor
R10      ``cpr_phase_network``     top      Window sums
R11      ``cpr_phase_network``     top      Minimum, first half
R12      ``cpr_phase_network``,    top      Minimum and index; pilot derotated
         ``cpr_pilot_check``                by every test phase meanwhile
R13      ``cpr_phase_network``,    top      Steps, prefix sums, ambiguity; pilot
         ``cpr_pilot_check``                quadrant picked by the index
R14      ``cpr_phase_network``,    top      Anchor and carry, likelihood, mode,
         ``cpr_slip_estimator``             counters
R15      ``cpr_phase_network``     top      Phases and modes to the tiles, with
                                            the delayed lanes
R16-R20  ``cpr_derotator``,        tile     Input register, products, sum, turn,
         ``cpr_decider``                    round, saturate and decide, neighbor
                                            link, decode (registered ``out_``)
R21      ``cpr_output_stage``      top      Output registers at the south edge
=======  ========================  =======  ==================================

A vector presented in cycle 0 therefore leaves in cycle 21 at full rate.
Each invalid cycle that reaches R2 while the vector is at R2 to R20 adds one
cycle. At the line rate (59.84 of 64 cycles valid) invalid cycles come singly
and at least 15 cycles apart, so a vector meets at most two of them and its
latency is at most 23 cycles, against the limit of 24. The bench assumes
this pattern at the line rate.

The delay line writes a vector into the SRAMs at edge 4, from the write
registers of R3, and reads it back 9 advances later, at edge 13, so that the
SRAM output stands in for R13. The bank multiplexer feeds R14, and R15 carries
the lanes to the tiles. Since 9 is odd, one bank writes while the other reads
in every advancing cycle (even vectors in bank 0, odd ones in bank 1). The
SRAMs are clocked through the advance gate, so a held cycle gives them no edge
and the read data waits with the rest of the pipeline.

Because the pipeline moves only on real vectors, a vector leaves once 18
later vectors have been accepted. The line never stops in operation, so there
is no flush. At a core reset the vectors still inside are lost, and the last
real vector before the reset never leaves, since the right neighbor of its
group 7 never arrives.

While ``fec_valid`` is low the data outputs hold the last real vector, or
zero after a reset.

Clocks, resets and modes
------------------------

``clk`` is the core clock, 1.0 GHz in the functional mode (1.1 GHz in the
speed grade g1100). ``apb_pclk`` (SDC name ``apb_clk``) runs at 100 MHz and
is asynchronous to ``clk``. Every flip-flop has a synchronous reset or none,
and only the reset synchronizers see the raw pins.

=================  ===========================================================
Reset              Path
=================  ===========================================================
``rst_n``          Two-stage ``cpr_sync`` in the ``clk`` domain, then a root
                   register and one register in each unit of the top except
                   the feeder (the tiles take no reset)
``apb_presetn``    Two-stage ``cpr_sync`` in the ``apb_clk`` domain, then one
                   register
=================  ===========================================================

Each reset is also synchronized into the other domain. The core's end of
both handshakes is cleared by the APB reset as the core sees it. The APB end
is not reset by a core reset, because the core's end may already be live when
the APB side sees the reset late. Instead the APB side ends a waiting counter
read with ``apb_pslverr`` and keeps a reload pending until it has seen the
core leave reset. The core reset as the APB side sees it lasts at least 14
``clk`` cycles, so even a one-cycle ``rst_n`` pulse reaches it.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` low clears the whole core: the pipeline with its vectors in flight,
the carry, the likelihood and mode, the tile-0 reference, the slip counters
and the core's copy of the thresholds. ``fec_valid`` falls at most 5 cycles
after ``rst_n`` is sampled low. Vectors already in flight may leave in those
cycles, and each that does is correct. The data outputs then read zero.

When ``rst_n`` rises, the core stays in a start-up state for a fixed time in
which it reloads every threshold from the APB registers. Let E be the first
rising edge of ``clk`` at which ``rst_n`` is sampled high. The first vector
accepted is the one sampled at edge E + 72. Vectors presented before that are
dropped, since no port accepts a transfer while the logic behind it is in
reset. At the stated APB clock the reload lands between E + 39 and E + 60
at 1.0 GHz, and between E + 41 and E + 64 in the speed grade g1100, inside the
start-up time. If the APB domain is in reset, the core starts with the
defaults.

A THRESHOLD write during the reset or the start-up is never lost. The reload
sends the register as it stands when the reload is sent, so it carries every
write accepted before then. A write accepted after the core has left its
reset loads through the crossing as in running operation. If that write
comes just before the reload, the reload waits for its load and lands by
E + 70 instead (E + 75 in the grade g1100), with the same value. The write's
own load has landed three APB cycles earlier, so a write that completes
before E + 72 applies from the first accepted vector, and a later one follows
the crossing rule in `Crossings`_.

The pipeline stages ahead of the first accepted vector are empty. They may
hold anything, SRAM words from before the reset among them, but only real
vectors write the state that passes from one vector to the next: group 7's
costs, index and flatness, the carry and whether a pilot has been acquired,
the tile-0 reference, the estimator and the counters. The first vector after
a reset therefore meets the reset values that `Function`_ gives.

APB reset alone
~~~~~~~~~~~~~~~

``apb_presetn`` low returns every APB register to its default. The core keeps
running. Its copy of the thresholds returns to the defaults within 4 ``clk``
cycles of the APB domain entering reset in both grades, as if written, and
the counters are kept. Register and core copy then agree, so no reload follows the APB reset.
The APB domain is in reset from the third ``apb_pclk`` edge after
``apb_presetn`` falls (two synchronizer stages and the root register), and
its registers take their reset values at the next edge. ``apb_pready`` stays
low while the APB domain is in reset, including the start-up cycles after
``apb_presetn`` rises, so a transfer started then completes once the logic
is out of reset. The exception is a transfer answered at that third edge,
whether its setup phase or its last wait state ends there: ``apb_pready`` is
high in the next cycle while the domain is in reset, and the transfer
completes at the next edge. A ``THRESHOLD`` write answered in this way has no
effect: the register and the core's copy both end at the defaults. A
transfer still waiting at that edge (a counter read, or a write during a
load) is held until the reset has ended.

Crossings
~~~~~~~~~

=====================  =======================================  ==============
Crossing               Scheme                                   Delay
=====================  =======================================  ==============
Thresholds to ``clk``  Toggle request through ``cpr_sync``,     3 to 4 ``clk``
                       data held until acknowledged             edges
Counter snapshot       Toggle request into ``clk``, counters    3 APB wait
                       copied and held, acknowledge back        states
Resets                 ``cpr_sync`` of each reset into the      2 to 3 cycles
                       other domain                             of the
                                                                receiver
=====================  =======================================  ==============

The threshold delay counts from the ``apb_pclk`` edge that writes the
register, which is also the edge that raises ``apb_pready`` for the write.
A new threshold applies to the vectors that reach the estimator (R14) once it
has landed, and a new ambiguity band one cycle earlier, since the band is
used at R13. The register is written one APB cycle before the write
completes, and a vector reaches R14 13 cycles after it enters, later when
the pipeline holds. Counted at the input, a vector that enters at or after
the APB edge that completes the write sees the new value, one that enters
more than 40 ``clk`` cycles before it sees the old value, and one in between
may see either. A counter read returns the counts as they stood at some edge
between the read's setup and its completion, so it includes none that entered
after the completing edge and, between core resets, every vector that entered
more than 40 ``clk`` cycles before the setup edge. A read that meets a core
reset may return the cleared counts instead (*Azalea-CPR interface*, "Access
rules"). The bounds hold in both speed grades and assume the vector meets no
more than 10 invalid cycles on its way.

Modes
~~~~~

==========  ======================================================  ===============
Mode        Setting                                                 Clocks
==========  ======================================================  ===============
``func``    ``scan_en`` = 0                                         ``clk`` 1.0 GHz
                                                                    (g1100:
                                                                    1.1 GHz),
                                                                    ``apb_clk``
                                                                    100 MHz
``shift``   ``scan_en`` = 1, every clock gate forced open by its    both 100 MHz
            test enable, SRAM chip enables held off
==========  ======================================================  ===============

Scan is full scan with ``SDFH`` flip-flops, inserted after the floorplan. Each
tile has two chains. The top has 16 ``clk`` chains, chains ``2t`` and
``2t+1`` passing through tile ``t``, and chain 16 for the APB domain. The scan
ports are declared in the RTL and tied low until stitching.

Tile port budgets
-----------------

Every tile port has a register on each side of the tile boundary. An input is
launched by a register of the top (or of the neighbor tile, for
``link_quadrant_in``) and captured by the tile's input register, and an output
leaves a tile register and is captured in the top. Each such path is one
``clk`` cycle shared by two partitions, and we split it 60/40 in favor of the
top. The top's side holds the long wire from the hub or the center across the
spine and a 12 um channel, up to about 350 um with repeaters, while the
tile's side is only the pin, a port buffer and the wire to a register placed
next to the pin.

=====================  ==========================  =============================
Direction              Top (outside the tile)      Tile
=====================  ==========================  =============================
Input, ``func``        600 ps: clock to output,    400 ps, less 30 ps of
                       wire and repeaters          uncertainty: port buffer,
                                                   wire, setup
Output, ``func``       600 ps: wire, repeaters,    400 ps, less 30 ps: clock to
                       setup at the top register   output, wire, port buffer
Either, ``shift``      6000 ps                     4000 ps
=====================  ==========================  =============================

So the tile's constraints carry an input delay of 600 ps and an output delay of
600 ps on every port, and 6000 ps in scan shift. Minimum delays are 0, so the
tile meets hold at its input registers for data that changes right at the
clock edge. The delays count from the mean arrival of the clock at the tile's
registers (the sign-off helper ``at_mean_arrival``), so the tile's own clock
insertion delay is not charged to either side. Inputs are driven by a
``BUFx4_ASAP7_75t_L`` and outputs carry 4 fF, as at the top's ports.

``scan_en`` is held by case analysis, at 0 in ``func`` and at 1 in ``shift``,
and has no delay. The scan ports keep the functional budgets too: their flops
still time ``SI`` and drive ``scan_out`` in ``func``, and an input without a
delay would leave that path unconstrained.

``feed_advance`` drives the enable of the tile's clock gate directly. The
gate sits ahead of the registers in the clock tree, so that path loses the
gate's share of the insertion delay once the tree is built. At placement
(``make tile-place``, 20 phases) it needed 22 ps of its 370 ps besides the
gate's 46 ps setup, and the slowest output (``cost_out``) needed 158 ps.

Clock tree budgets
------------------

The requirements set no limit on the clock trees, so we derive our own. A path
loses 5% of the clock path that its launch and capture do not share to the
derates. With 400 ps from the top's ``clk`` pin to its farthest register that
is at most 40 ps of a cycle, which the slack at placement covers. A tile gets
half of it, 200 ps from its own ``clk`` pin, so that the top can balance the
tiles against its own registers. Skew within each level, and the spread of
the eight tiles' register arrival seen from the top's pin, are held to 30 ps,
the window that sign-off allows for registers at ports on ASAP7. Registers
that the flow clocks early on purpose are held to their own window instead,
as described below.

==========================  =======  ===========================================
Figure                      Limit    Measured by
==========================  =======  ===========================================
Tile insertion delay        200 ps   the project's clock tree check, SS and FF
Top insertion delay         400 ps   the same
Skew within a level         30 ps    the same
Spread across the tiles     30 ps    the same, from the top's pin
==========================  =======  ===========================================

The top's tree starts at the ``clk`` pin on the notch's west edge. The six
advance gates stand next to the pin, so that each gated branch starts at the
root rather than in the middle of registers that cover most of the L. Each
tile's ``clk`` pin faces a channel or gap without rows, and the tile's own
tree adds about 160 ps at SS, so each tile is reached by a chain of large
buffers of its own, run from beside the root through the gaps and strips. The
SRAMs hang on the delay line's gated branch, behind the advance gate as DR-3
of the design review asks.

Two groups of sinks are clocked early on purpose, because their hold
requirement is larger than that of ordinary registers:

* Each SRAM asks for 50 ps of hold on its 256 data pins. Its own clock buffer
  is fed one level above the leaf buffers of the delay line's registers, so
  the SRAMs see the clock ahead of the registers' mean (20.7 to 43.8 ps at
  SS and 2.8 to 24.3 ps at FF in the clean build of the 1.1 candidate). The
  clock check reports them apart from the registers.
* A tile's input ports have a minimum delay of 0 from the tile's mean clock
  arrival. With the early derate on that reference and the late one on the
  capture, an input register clocked at the mean still needs 25 to 30 ps of
  hold at FF, which cost about three buffers on each port. The tile's tree
  therefore builds its 166 input registers 30 ps ahead of the others. They
  come 25 to 30 ps ahead at SS and 15 to 19 ps at FF, within the sign-off's
  50 ps window for port registers. The clock check holds them between the
  other registers' mean and the lead plus half the skew limit ahead of it,
  and holds the other registers to the 30 ps.

The top's input registers stay at the mean. Each feeds the next stage
directly, so a lead there only moves the hold requirement onto that path,
and trial builds with leads of 6 to 30 ps made the top's tree 46 ps later and
took more hold cells, not fewer.

The tree is balanced on estimates that price every clock wire on M5, and
routed, the branches on the longest trunks come later. Before its hold
repair, the top's ECO stage narrows the routed registers' spread at SS and
FF: a late branch is fed from the net above its own, buffers above the
latest and earliest registers are resized, or the earliest branch gets a
buffer in front, each move timed on the extracted wires. After its setup
repair the same stage recovers power down to a floor of 25 ps of setup slack
at SS: cells on paths with slack to spare are sized down, and only then is
hold repaired, so that the recovery cannot undo a hold fix. The floor keeps
room for later changes; release 1.1 gave all of the slack back and kept
+8.3 ps. The repair takes its whole pass back when one endpoint ends under
the floor, which a pass with threshold swaps did at every floor from 25 to
40 ps, so a pass without them follows. The tile recovers the same way on its
global routes, down to 40 ps.

Hold is repaired from the global route on, not after the tree. The placement
estimates price the clock wires on a single layer, and on the routed trunks
the top's input registers came about 16 ps later against the mean, so hold
cells sized at the tree stage were sized for the wrong skew. Every hold repair
pads only the ends that miss its 10 ps margin.

Speed grade g1100
-----------------

Release 1.3 adds a second speed grade of the block, ``g1100``, for a DSP
whose core clock runs at 1.1 GHz. At 64 symbols per cycle that is 70.4 GBd
of capacity, and the grade serves a 65.8 GBd line, which keeps the 1.0 GHz
grade's share of valid cycles (59.84 of 64). The 400ZR line of 59.84 GBd
stays with the 1.0 GHz grade. The grade has release 1.2's function,
pipeline, outline, pins, floorplan, SRAMs and port names, so it drops into
the same place in the DSP. Its sign-off levels are ``cpr_tile_g1100`` and
``azalea_cpr_g1100``.

Latency and line
~~~~~~~~~~~~~~~~

The pipeline is the one in `Pipeline`_, so the latency takes the same number
of cycles and less time:

==================  ======  =============  ===========
Latency             Cycles  1.0 GHz grade  Grade g1100
==================  ======  =============  ===========
Full rate           21      21.0 ns        19.1 ns
Line rate, at most  23      23.0 ns        20.9 ns
Limit               24      24.0 ns        21.8 ns
==================  ======  =============  ===========

The line-rate figure rests on the assumption stated in `Pipeline`_: invalid
cycles come singly and at least 15 cycles apart, which needs at least 14
valid cycles in every 15. On the grade that is a line of at least
70.4 x 14/15 = 65.7 GBd, and the 65.8 GBd line meets it. A slower line
brings the invalid cycles closer together. The 400ZR line, for example,
would keep the grade's input 85% valid, and a vector presented in cycle 0
with invalid cycles at 1, 8, 15 and 21 leaves in cycle 25. A line below
65.7 GBd therefore needs the 1.0 GHz grade (design review, DR-23).

The grade adds no register stage (DR-22). The testbench, locked since
release 1.0 and used unchanged for the grade, expects every vector in
exactly the cycle that the held-pipeline rule gives, and the four-state
bench expects 18 vectors inside, so one more stage would fail every run.
It would also cost at least 1,024 flip-flops wherever it stood, because the
vector is at least that wide at every point. We close the grade's paths
within the 1.0 GHz grade's stages instead, by restructuring logic within a
stage, by moving work between the stages of one unit where the ports see no
difference, and by placement, sizing and SLVT. No RTL differs between the
grades: every class of path met the grade's floor without a change.

Targets
~~~~~~~

=============================  ==============================  ==============================
Item                           1.0 GHz grade                   Grade g1100
=============================  ==============================  ==============================
``clk`` in ``func``            1.0 ns                          0.909 ns
``clk`` in ``shift``,          10 ns                           10 ns
``apb_clk``
Line, capacity                 59.84 GBd, 64 GBd               65.8 GBd, 70.4 GBd
Port budgets at the top        ``eq_`` 400, ``fs_`` 450,       the same
                               ``fec_`` 500 ps, APB 5 ns
Tile port budgets, ``func``    600 ps outside, 400 ps inside   545.4 ps outside, 363.6 ps
                                                               inside
Crossing bound                 one core period, 1.0 ns         one core period, 0.909 ns
SRAM power, for power and      2.5 mW each                     2.75 mW each
drop
Power, workload at TT, tiles   157.0 mW, 8.46 mW a tile        176.0 mW, 9.5 mW a tile
included
Cell area                      top 9,750 um2                   top 10,250 um2, tile
                                                               2,780 um2
Setup at SS in sign-off        top at least +25 ps             at least +15 ps at both
                                                               levels
Tile clock insertion, own      200 ps                          190 ps
budget
Outline                        144,522 and 4,282 um2           the same
=============================  ==============================  ==============================

Everything else is the same in both grades: uncertainty and OCV, the SLVT
share, the drop split, delay cells, skew, the top's insertion, flat timing
through the center at both corners, spine overflow, spares, scan, coverage
and the mutant bars.

The port budgets at the top stay in picoseconds, because they are the
neighbours' clock-to-output and channel times. At 1.1 GHz they therefore
leave the macro less of its cycle, 509 ps of 909 behind the ``eq_`` pins.
The tile's budgets are the 60/40 split of one cycle from `Tile port
budgets`_, so they shrink with the period. The crossing bound, one core
period on the paths between ``apb_clk`` and ``clk`` and from the
asynchronous pins, takes the grade's period.

We take the SRAMs at the same energy per access, which is 2.75 mW each at
1.1 GHz, for power and for drop. That is stricter than the 2.5 mW that the
requirements give. Release 1.2 scaled to 1.1 GHz would draw about 172.4 mW
at the top and 9.21 mW a tile. The grade's goals allow about 2% more energy
per symbol than the 1.0 GHz grade's (2.50 against 2.45 pJ at the top), for
the sizing and SLVT that the shorter cycle needs, and the cell area grows
with them.
The tile has the least room. Its goal lies 0.3 mW above release 1.2
scaled, and release 1.2's tile had +62.8 ps of setup slack at 1.0 ns, about
-28 ps at 0.909 ns, so the grade's tile must find about 43 ps to reach its
+15 ps.

The tile's clock insertion is held to 190 ps, under release 1.2's 197.2 ps.
The tile's clock gate is clocked ahead of its registers, so the path from
``feed_advance`` to the gate's enable loses slack as the tree grows.

Release 1.2's tree grew from 175 to 197 ps when the spares went into the
tile's rows, and the spares were not the cause. Deleted from the placed
tile just before the tree is built, they leave the same tree. The tree
builder's topology swings with small register moves, and legalizing the
spares moved 229 registers by up to 1.6 um. Restoring only the registers'
release 1.1 places brings back release 1.1's tree, and a small share of the
moves changes the latest register by up to 40 ps. In the late trees the
builder puts the gate's first buffer 15 to 18 um away, so the gate drives a
long wire, and hangs a wider trunk below it. The builder also keeps back
its whole 30 ps skew limit as margin for the input registers' 30 ps lead,
so it had no room to choose. The grade's flow gives it the 47 ps that it
asks for and leaves of 22 registers, and the registers' own skew stays far
under our 30 ps budget. The first builds of the grade's tile read 190.2 ps
of insertion at SS with release 1.2's settings, and 179.2 ps with these.
The released tile, synthesized against the 1.0 GHz constraints, reads
182.5 ps.

Risks
~~~~~

At 0.909 ns the period is 91 ps shorter and the floor is +15 ps, so every
path with less than about 106 ps of setup slack at 1.0 GHz misses the
grade's floor. That takes in the top's pilot check derotators, the tile's
derotator products from the phase index (+62.8 ps in release 1.2) and the
tile's clock-gate enables. The unwrap carry stays a one-cycle loop. Its flat
timing through the center had about 210 ps in hand at 1.0 GHz.

Some figures in ``clk`` cycles follow from the APB clock, which lasts 11
``clk`` cycles on the grade against 10 at 1.0 GHz. `Clocks, resets and
modes`_ gives them for both grades. The start-up count of E + 72 is fixed in
``clk`` cycles, so on the grade a reload that a write has delayed can land
after E + 72, by E + 75. That reload carries the value that the write's own
load brought three APB cycles earlier, so the core's copy does not change.
The 40-cycle window of `Crossings`_ keeps a margin on the grade. A vector that
enters more than one APB cycle and 20 ``clk`` cycles before a threshold write
completes sees the old value (31 cycles on the grade, 30 at 1.0 GHz), and a
counter read counts every vector that entered more than 21 ``clk`` cycles
before its setup edge, both with up to 10 invalid cycles on the way. The
locked testbench keeps its windows of 72 and 40 cycles at either period, and
its restart and threshold runs pass on the grade.

One source for both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both grades are built and signed off from one repository. If a grade ever
needs RTL of its own, its design file chooses it, and its flow's
differences are its own settings, read after each level's. The
1.0 GHz grade thus still builds release 1.2's netlists and layouts byte for
byte, held to recorded digests, and the grade's LEFs are held to release
1.2's outline and pins. The grade's tile is placed with release 1.2's pin
table, because the pin placer would otherwise place its pins by the new
netlist's wiring. That tile is built and signed off on its own, and the
grade's top reads only its views and its sign-off report, so that the top's
power counts the grade's tile and not the 1.0 GHz grade's.

Known limitations
-----------------

A clipped burst can saturate every cost of a group. Its window is then flat,
the tie rule gives index 0, and the step from a neighbor above index N/2 looks
like a quadrant step. We keep the tie rule as it is and count every step into or
out of a flat window as ambiguous, so the estimator raises the slip
likelihood and, past the threshold, the following pilot intervals are decoded
differentially. A false step that a pilot then re-anchors costs one symbol.

A pilot that derotates to the origin carries no quadrant. It is counted as
missing, and the vector keeps the last anchor and mode. Since the estimator
takes each missing pilot as an ambiguous step, a run of them can select
differential decoding at the next valid pilot even on a clean channel.

Size
----

The number of test phases moves the size most, so we set it from a first
synthesis of the tile at the slow corner. The planned size is 24,000 cells a
tile and about 210,000 in all.

================  ======  ==========  ==============  ============================
``NUM_PHASES``    Cells   Flip-flops  Area (um2)      Note
================  ======  ==========  ==============  ============================
12                13,199  1,611       1,610.7         trial synthesis
16                15,524  1,864       2,051.7         first flow synthesis
20                17,745  2,104       2,334.8         flow synthesis, chosen
20                17,962  2,103       2,347.7         without the tile's reset
================  ======  ==========  ==============  ============================

Twenty phases, the most the requirements accept, come nearest the plan, so
``NUM_PHASES`` is 20. The top, synthesized with the tiles as black boxes,
has 44,935 cells and 14,019 flip-flops. Its registers alone (input, feeder,
SRAM write and read, cost, window, minimum and output stages) put it well
above the first estimate of 18,000, as the design review expected. In all the
design holds 8 x 17,962 + 44,935 = 188,631 cells, against the 210,000 of
the first estimate. Nothing is added or cut to move these figures.

The last row is the synthesis after the tile lost its reset (design review
DR-17), in the clean build that was signed off ("tile signoff 3"). It came
out 217 cells and 12.9 um2 larger with one flop fewer. After placement, the
tree and repair, the signed-off tile holds 19,472 cells and the top 72,097,
taps and fill aside.

From release 1.2 both levels also carry spare cells ("Spare cells and
metal-only changes" below), counted apart from the figures above. In the
clean build of the second base ("tile base 2", "top base 2"; the first
base had the same spares and one placed cell fewer at the top, before the
closing round's buffer):

=========  ========  ==============  ============  ==========================
Level      Spares    Placed cells    Spare area    Share of cells, of area
=========  ========  ==============  ============  ==========================
Tile       202       19,361          20.4 um2      1.04%, 0.77%
Top        1,040     64,529          101.3 um2     1.61%, 1.06%
=========  ========  ==============  ============  ==========================

The counts take in each cluster's TIELO (33 and 185) and the flip-flops
(4 and 8). The top's share is above the 1% first planned, because every
cluster there carries an AND2 and an XOR2 (see below).

Floorplan
---------

The block is an L inside a square bounding box of 380.16 um. The frame
synchronizer of the DSP sits in the north-east quarter, which we call the
notch, and drives the pilot sideband across its edges. The notch is exactly
one quarter of the box: its corner, the inner corner of the L, lies at
(190.08, 190.08). The die is the full square. The notch gets no rows and no
power grid, and it carries a placement blockage and a routing blockage on
every metal layer, so the integrator can place the synchronizer there. The
square with these blockages is how the L is handed over, since the kit's
technology LEF has no OVERLAP layer.

Tile group A (tiles 0 to 3) stands in the north-west quarter against the west
edge, and tile group B (tiles 4 to 7) in the south-east quarter against the
south edge. The south-west quarter is the hub. It holds group B's SRAMs, the
input registers of lanes 32 to 63 along the west edge, the output registers
of lanes 0 to 31 along the south edge, and the center (phase network, pilot
check and slip estimator) near the inner corner. Group A's SRAMs hang under
group A and reach across the hub's north side. Between each tile group and
the notch runs a spine band that carries the costs to the center and the
phases back.

================  ==========================================================  ==============
Part              Place                                                       Orientation
================  ==========================================================  ==============
Tiles 0, 1        Group A's west column, tile 0 to the north                  R0
Tiles 2, 3        Group A's east column, tile 2 to the north                  R0
Tiles 4, 5        Group B's north row, tile 4 to the west                     R0
Tile 6            Group B's south row, to the west                            MY
Tile 7            Group B's south row, to the east                            R0
SRAM columns 0,1  A row of two pairs from the west edge, 6 um under group A   bank 0 MY,
                                                                              bank 1 R0
SRAM columns 2,3  A column of two pairs on the south strip, against the       bank 0 MY,
                  hub's east side                                             bank 1 R0
Center band       Between the SRAM column and the SRAM row, up to the inner   no macros
                  corner
Gap               Between the hub and group B                                 no rows
Notch             North and east of the inner corner                          blocked
================  ==========================================================  ==============

SRAM column ``c`` serves tiles ``2c`` and ``2c+1``, which is why tiles 0 and 1
share a column of group A and tiles 4 and 5 share a row of group B. The two
banks of a column form a back-to-back pair. Bank 0 is mirrored so that both
pin edges face the channel between them, which holds the bank multiplexer and
the SRAM registers. An SRAM is never turned by 90 degrees, because its pins
are M4 stubs 48 nm apart that only a vertical edge can reach.

In R0 a tile has its costs and phases on its north-east corner, its delayed
lanes on its south-west corner and its derotated lanes on its south edge.
That suits every tile but tile 6. Its costs would have to run east to west
along the whole channel between group B's rows, which already carries the
delayed lanes of tiles 4 and 5, so tile 6 is mirrored and sends its costs
straight into the gap beside it. The floorplan script finds the tiles and
SRAMs by their master and instance names, and takes the orientations from
the layout settings.

Sizes
~~~~~

At 20 test phases and 58% starting utilization the tile is 63.94 by 66.96 um.
Tile positions step by 1.728 um across and 2.16 um up, the common steps of the
sites, rows and pin tracks, so that every tile pin lands on a track of its
layer. The inner corner steps by 8.64 um, which is a whole number of both, so
the box can stay square.

==========================  ============================================  ===========
Size                        Derivation                                    um
==========================  ============================================  ===========
Channel between columns     63.94 + 12 rounded down to 1.728 steps,       10.37
                            less 63.94
Channel between rows        66.96 + 12 rounded down to 2.16 steps,        10.80
                            less 66.96
Tile group                  tile pitch plus one tile                      138.24 by
                                                                          144.72
SRAM pair                   33.25 + 15 rounded up to 1.728 steps,         81.63 by
                            plus 33.25                                    46.80
SRAM row                    2 pairs 3.04 apart, from x = 1.73             166.31
SRAM column                 2 pairs 2.88 apart, from y = 19.44            96.48
South arm                   19.44 (strip) + 144.72 + 25 (spine)           189.16
West arm                    17.28 (strip) + 138.24 + 25 (spine)           180.52
Inner corner                larger arm, rounded up to 8.64                190.08
Die side                    twice the inner corner                        380.16
==========================  ============================================  ===========

The south arm sets the corner. Group B stands on the south strip with its
spine above it, and 190.08 um leaves the spine 25.92 um wide. In the west
arm, group A with the west strip leaves spine A 34.56 um wide.

The corner must also leave the hub room for the center. Group A stands under
the north strip (8.64 um), so its lower edge is at 380.16 - 8.64 - 144.72 =
226.80 um. The SRAM row hangs 6 um below, rounded down to 172.80 um, and the
SRAM column rises from the south strip to 115.92 um. The band between them,
56.88 by 88.13 um, must be at least 45 um high. The center's cells take about
5,200 um² (2,670 in flip-flops and 2,520 in logic, counted by fan-in cone on
the placed netlist). About half of the phase network's flip-flops land in the
band, and the rest of the center spreads west under the SRAM row, with the
pilot check next to the input registers it selects from.

The corner was first 181.44 um (box 362.88 um), with a south strip of
10.8 um. With the same flow the trial global route then overflowed by 9,243
tracks, nearly all in the south strip under group B, where the output
registers of lanes 32 to 63 and the delayed lanes of tiles 6 and 7 share
9.7 um of rows, and the placed slack was -143 ps. The next corner step lets
the south strip grow to 19.44 um, which clears it (see the run record of the
top's outline).

The strips hold what must sit next to an edge. The west strip (17.28 um)
holds the input registers of lanes 0 to 31 and the port buffers, and carries
the delayed lanes of tiles 0 and 1 north. At 12 um it overflowed by about
500 tracks beside tile 1, and the west arm has room to spare. The south strip (19.44 um) holds the output registers of lanes 32 to
63. The east strip (12 um) holds the APB unit and carries the costs that
leave tiles 5 and 7 eastwards up to spine B. The north strip (8.64 um) takes
the wires from the top edges of tiles 0 and 2 east to spine A. The gap
between the hub and group B (39.74 um) is what the south arm has to spare in
width.

The channels between tiles and the gap beside group B have no rows. Cells in
them took the tracks that the tiles' own pins need: with the center spread
into the gap, the costs of tiles 4, 6 and 7 ran west through the channel
between group B's rows and overflowed it by about 4,000 tracks.

The SRAM channel is 15.13 um. Its cells (bank multiplexer and R14 of one
column, about 125 um²) fill less than a fifth of it. The width is set by
routing: each SRAM has 521 pins on the channel edge, and 512 nets leave the
channel's ends (256 write bits in and 256 delayed lanes out), against 813
vertical tracks in 15 um (see Spine below).

Spine
~~~~~

Only M7 crosses a tile, and it runs north-south, so group B's traffic to the
center runs west on M2, M4 and M6 in the band between group B and the notch.
Group A's band runs south on M3, M5 and M7. The band is sized by its track
count at 20 phases. A tile sends 10 bits of cost per phase, and takes 12 bits
of phase and mode and 25 bits of test symbols and advance. Each band also
carries about 20 bits of sideband, scan and link.

=========================  =========  =========
Group B's band             16 phases  20 phases
=========================  =========  =========
Costs, 4 tiles             640        800
Phases, test symbols       148        148
Sideband and control       20         20
Tracks needed              808        968
Band width at 45.8 per um  17.6 um    21.1 um
=========================  =========  =========

The routable tracks per um of band are counted on each layer. M2 has 7 tracks
in a 0.27 um row, one of them under the rail, and the router keeps 70% of the
rest (15.6 per um). M4 has 20.8 per um and keeps 90% (18.7). M6 has 15.6 per
um, loses 13% under the straps and keeps 85% (11.5). That gives 45.8 tracks
per um, so the 25 um minimum carries 1,145 tracks, 85% full at 20 phases.
Spine B at 25.92 um carries 1,187 (82% full). The vertical layers of group
A's band give 54.2 tracks per um, so spine A at 34.56 um carries 1,873.

During global placement both bands, and the corner of the hub where they
meet, take cells only up to a density of 20%. Without that the center
crowded the mouth of spine B, where 13 edges of the trial route overflowed by
a track each, and at 40% one edge still did. The partial blockages are
removed before legalization, which would otherwise flag the taps under them.

At placement a trial global route is made, and its overflow is counted in
each band (reports/place_spine.rpt). Both bands must show none.

Pins
~~~~

Every pin lies on a track of its layer, M4 on the west, east and notch-west
edges and M5 on the south and notch-south edges. Within a stretch the pins are
spread evenly, lane by lane, with the I bits, the Q bits and, at the FEC, the
quadrant bits of a lane together.

=================================  ============  =================================
Ports                              Edge          Stretch
=================================  ============  =================================
``eq_`` lanes of tiles 0 and 2     west          Beside group A's north row, lane
                                                 0 northmost
``eq_`` lanes of tiles 1 and 3     west          Beside group A's south row
``eq_valid``                       west          Between the SRAM row and group A
``eq_`` lanes 32 to 47             west          Upper half below the SRAM row
``eq_`` lanes 48 to 63             west          Lower half below the SRAM row
``fec_`` lanes of tiles 0 and 1    south         Under group A's west column
``fec_`` lanes of tiles 2 and 3    south         Under group A's east column
``fec_`` lanes of tiles 4 and 6    south         Under group B's west column
``fec_`` lanes of tiles 5 and 7    south         Under group B's east column
``fec_valid`` and sideband         south         East of group A
``fs_``                            notch south   Beside the inner corner
``clk``                            notch west    Just above the inner corner
``apb_``, ``scan_``, ``rst_n``     east          The southern arm
=================================  ============  =================================

Lanes 0 to 31 therefore enter on the northern half of the west edge and leave
on the western half of the south edge. The pins on the notch edges touch the
notch's routing blockage, which the pin placer reports as a warning. They are
reached from the L's side.

Scan chains
~~~~~~~~~~~

Flip-flops become ``SDFH`` after the floorplan, and the chains are stitched
twice. After a first global placement they are stitched by location, so that
the placer sees their wires: the top's ``clk`` flops are taken in columns
10 um wide, from west to east and alternately up and down, and cut into 16
parts that differ by one flop at most. Chain ``c`` runs from ``scan_in[c]``
through chain ``c mod 2`` of tile ``c/2`` and then through part ``c`` to
``scan_out[c]``. Chain 16 holds the APB domain's flops.

Once the clock tree is built the chains are stitched again in the tree's
order. The tree is walked from its root, and at every net its flops and
branches are taken nearest first, so that a chain runs through the flops of
one leaf buffer before it moves on, mostly to a sibling. The order is cut into
16 parts that differ by one flop at most, and each chain takes the part that
starts nearest its tile's ``scan_out`` pin. The tile's two chains and chain 16
are stitched the same way on their own trees. Links between flops on one leaf
share their clock path up to that leaf, so they need no hold cells. Stitched
by location, the top's links crossed gated branches that share only the root
and took 5,585 hold cells in release 1.0. No chain ends on the first stage of
a synchronizer.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.tcl`` holds the placed top to these rules
(``make top-check``). It fails on any of them.

=======================  =========================================================
Check                    Rule
=======================  =========================================================
Notch                    The inner corner lies at half the die, on the 8.64 um
                         step. No row, cell, supply or signal wire reaches into
                         the notch, and a placement blockage and a routing
                         blockage on every layer cover it.
Macros                   Only R0, MY, MX or R180, and none overlapping or outside
                         the core.
Tile groups              Tiles 0 to 3 in the north-west quarter within the west
                         strip of the west edge, tiles 4 to 7 in the south-east
                         quarter within the south strip of the south edge, each a
                         2 by 2 array with channels over 0 and at most 12 um.
Spines                   At least 25 um beside each group.
SRAM pairs               Both banks of a column at one height, in R0 and MY or in
                         MX and R180, with their pins facing a channel of at
                         least 15 um. Columns 0 and 1 form a row under group A,
                         columns 2 and 3 a column west of group B.
Center band              No macro between the SRAM column and row up to the inner
                         corner, and at least 45 um between them.
Pins                     Every port on its edge and stretch as in the table above
                         (lanes 0 to 31 on the northern and western halves).
Scan                     17 chains from scan_in to scan_out, every scan flop on
                         one, and the top's part of the 16 ``clk`` chains within
                         one flop of each other.
Layers                   Signals up to M7, the specification's top layer, and
                         supply up to M9.
=======================  =========================================================

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells, so that a logic fix after tape-out can be made
in the metal masks alone. They go in after the port buffers and the
placement's repair and are legalized with the rest, in clusters over the cell
rows. A greedy cover over 2 um squares puts a cluster on the square that
reaches the most cells still out of reach, until every placed cell lies
within 22 um (Manhattan) of a cluster at the top and 12 um in the tile. That
leaves 3 um of the 25 um and 15 um that a fix may need to reach, since cells
move a little after they are placed. Squares in the gaps under 10 um between
macros take no cluster: at the top the 7.2 um gap between the SRAM row and
tile 1 had no routing to spare, and three clusters there overflowed it.

Every cluster has a TIELO that ties all of its inputs, and its outputs stay
open. The gates rotate through a few mixes:

=========  ===================================================================
Level      Mix of each cluster
=========  ===================================================================
Tile       NAND2, NOR2, XOR2, INV, AOI21; AND2, OR2, XNOR2, BUF, OAI21;
           NAND2, NOR2, XNOR2, NAND3, INV; NAND2, NOR2, XOR2, NOR3, TIEHI
Top        NAND2, NOR2, AND2, XOR2, and in every other cluster one of INV,
           OR2, XNOR2, BUF, AOI21, or OAI21 with a TIEHI
=========  ===================================================================

The top first had an AND2 and an XOR2 in only two clusters of five. The slip
estimator's ambiguity count lies on the east edge beside the tiles, and a
trial of the change below found two of each within 50 um, where a saturating
increment needs four, so every cluster at the top now carries both. The
library has no multiplexer.

A few clusters, those with the most registers in reach, also hold a
DFFHQNx1, four in the tile and eight at the top. They are no scan cells and
stay off the chains, so a used one is a register that scan does not reach.
Their clock pins come off the clock's root while the tree is built and go to
the nearest leaf net of the core clock afterwards, so a used one needs no
clock wiring and is already balanced. Left on the root, they made the tree
builder reach out to them and widened the top's register spread from 28 to
37 ps. A fix that needs a unit's gated clock moves the clock pin to a leaf
of that unit in metal.

The project's checks name the spares (``spare_<cluster>_<n>`` and
``spare_<cluster>_tie``) and count them apart: the spare check reports the
mix, area, share and reach, and the scan, delay-cell, SLVT and cell counts
leave them out of their own figures.

A metal-only ECO is a scripted stage on the routed base. It maps a
gate-level patch onto the free spares nearest the registers that it feeds,
routes the changed nets on M2 and M3 in a scratch session in which every
other net is held as a special net, and splices those wires back. An input
on a net that the base wires above M3 is joined at one of its load pins, so
that the net's own wires stay. No cell is added, removed, moved or resized,
so no repair can mend a slew that the patch causes: a patch input takes its
signal in the polarity that the base already carries near the patch, and
the final stage stops on any pin over a slew, capacitance or fanout limit.
The first patch took the valid pilot's inverse, whose nets end at the pilot
check 200 um away, and its spare's input read 0.4625 ns of slew at SS.

The top's timing ECO ends with a closing round on the routed wires, after the
scan mode's detailed route. repair_design leaves a net that a tile or an SRAM
drives as it is, and in the first base of 1.2 one net from a tile's
``cost_out`` pin to a register of the phase network, 160 um long, read
0.3225 ns of slew at SS in sign-off (0.321 ns in the flow). The round
extracts the wires, gives each net that a block drives and that reaches a
cell's input within 5% of the 320 ps limit one BUFx4 at the block's pin,
routes the changed nets, and stops the stage if any pin is then over a
limit. In the second base one net took the buffer.

Power plan
----------

The top has one supply, VDD with VSS, and takes its current from the DSP's
grid through its own pins on M9. The cell rows get the same grid as the tile,
and a mesh on M8 and M9 spreads the supply over the whole L and into the tiles
and SRAMs. The notch has no grid, which the floorplan check confirms.

=================  =====  =========  =========  ==================================
Layer              Dir    Width um   Pitch um   Use
=================  =====  =========  =========  ==================================
M1, M2             H      0.018      0.54       Rails on every row boundary
M5                 V      0.12       5.4        Straps over the cell rows
M6                 H      0.288      5.4        Straps over the cell rows
M5 (SRAM)          V      0.216      4.32       Straps over each SRAM
M8                 H      1.6        10.8       Mesh, 1.2 um between VDD and VSS
M9                 V      1.6        14.16      Mesh and pins, pitch from the tiles
=================  =====  =========  =========  ==================================

The rails reach M5, and M5 reaches M6, as in the tile. M6 and M8 run the same
way, so the mesh joins the cell grid where M8 crosses the M5 straps. Over a
tile the M9 straps cross the tile's own M6 straps and reach them by via stacks
through M7 and M8, which leaves M7 free for the top's signals except at those
stacks. Those stacks are a tile's only supply, so the M9 pitch and offset are
taken from the tiles' places rather than set by hand. The power grid script
searches pitches from 10.8 to 21.6 um for the one that puts four whole straps
of each rail over the M6 straps of every tile, and none cut by a tile's edge,
with the most room to spare. Tiles 0 to 3 and 4 to 7 stand 212.544 um apart,
which no usable pitch divides, so the straps lie differently over the two
groups but every tile gets the same 48 stacks of each rail, one where each
strap crosses one of its 12 M6 straps of that rail. On the floorplan of the
RTL freeze the search gives 14.16 um at an offset of 12.8 um, with
5.2 um to spare. The earlier 21.6 um pitch gave tiles 2 and 3 two whole VSS
straps and the other tiles three, and left tiles 2 and 3 the worst drop.

Over an SRAM the M5 straps land on its M4 supply stripes and go up to
the M8 straps. The via stacks from M5 to M8 and from M6 to M9 use a cut pitch
of 0.08 um and those from M8 to M9 one of 0.114 um, to keep the kit's via
spacing. The channels between tiles and the gap beside group B have no rows,
so they get straps but no rails.

Rows sit between the macros in horizontal gaps, the narrowest being the 7.2 um
between the SRAM row and tiles 1 and 3. Every macro edge lies on the 2.16 um
floorplan step, which divides the 10.8 um M8 pitch, so each gap starts at one
of five phases of that pitch. The M8 pair is offset to lie 5.0 to 9.4 um into
its pitch, which puts a strap of each rail inside every gap between macro rows.
The macro grids take no halo, so that the core's straps run up to the macro
edges, and rows that run on past their last M5 strap get a short strap at
their end. With the 21.6 um mesh and a halo on the macro grids, the gap under
tiles 1 and 3 had no M8 strap and read 34.7 mV of drop on VDD.

The static drop limit is 3% per rail, split 1.5% in each tile and 1.5% in the
top. Sign-off judges it at the typical corner's 0.7 V, where 1.5% is 10.5 mV,
with each SRAM taken at 2.5 mW (2.75 mW in the speed grade g1100) and each
tile at the power of its own run. The top is fed over its M9 pins, which
stand for the DSP's grid above it.

Verification
------------

The reference model (``model/cpr_model.py``) follows this specification bit
for bit, vector by vector, and applies the acceptance rules of the resets to
a stimulus given cycle by cycle. A separate transmitter-side encoder builds
the stimulus: random 16QAM data, differential encoding outside the pilots, one
pilot per vector, and a channel with phase drift, phase noise, slips, noise,
gain and clipping. It never calls the model, so on a clean channel the
model's decoded output must equal what was sent: the data in a differential
vector and the transmitted quadrants in a coherent one (see `Differential
decoding`_). The model's self-check confirms both. The generator writes nine
cases into ``tests/cases``.

The top-level testbench reads a case, drives it cycle by cycle, and compares
every output in every cycle: a delivered vector must equal the next expected
one and leave in exactly the cycle that the held-pipeline rule gives, and
while ``fec_valid`` is low the data outputs must hold. The tiles are tested
where they stand, inside the top.

=======================  ==============  ============================================
Run                      Case            Checks beyond the comparison
=======================  ==============  ============================================
workload                 workload        ``FIGURE symbols_per_cycle``, 64 at full rate
linerate                 linerate        ``FIGURE latency_cycles``, worst over the run
slips                    slips           Pilots at lanes 0, 7, 8, 20, 63, missing and
                                         wrong pilots, DR-4, DR-5
registers                clipped         Register map, strobes, errors, wait states;
                                         clipped inputs, DR-10, DR-12
reset_core               reset_core      Core reset alone in traffic, reads during and
                                         right after it, prior writes reloaded (DR-1,
                                         DR-2)
reset_core               missing_pilots  The same with the other read first. Missing
                                         pilots right after each core reset, runs of
                                         them that take the likelihood past the
                                         threshold, missing pilots at ``M`` = 14 and
                                         15 and beside slips (DR-18)
reset_apb (two runs)     reset_apb       APB reset alone during a snapshot and a load
thresholds (three runs)  thresholds      Threshold changes and counter reads in traffic
                                         at three ``apb_pclk`` phase offsets (DR-11)
restart                  restart         Twelve core resets in traffic, the first vector
                                         after each decoded differentially from its own
                                         pilot in all four starting quadrants, threshold
                                         writes from the reset through the reload to
                                         the end of the start-up, and APB resets alone
                                         (DR-14, DR-15)
=======================  ==============  ============================================

The sign-off command also measures line and branch coverage over all runs
and draws mutants of the RTL, which the runs must catch. A mutant that
changes nothing observable cannot be caught by any test and is listed with
its reason in the run records. Its fault check plants four faults of the
missing pilot's step in a copy of the RTL (the step dropped, added twice,
added to the counter of ambiguous steps as well, and added without
saturation), and the bench must fail on each.

RTL freeze
----------

The RTL is frozen at commit ``dc1442c``, its last change. The layout runs at
both levels met the clock without asking for an RTL change, and coverage
stands at 100% of lines and branches over the testbench's runs. The freeze
fixes the outline that the Floorplan section derives: a square bounding box of
380.16 um (144,522 um2) whose north-east quarter, from (190.08, 190.08) um,
is the notch; tiles of 63.936 x 66.960 um at 58.3% starting utilization;
channels of 10.34 and 10.80 um between tiles; SRAM pairs of 81.63 x 46.8 um
around 15.13 um pin channels; and spine bands of 34.56 um beside group A and
25.92 um beside group B. From here on an RTL change needs a reason from a
report, a review or a failing test. Two have had one since: the reset of the
tile, the feeder and the pilot check was removed (DR-17), and the slip
estimator counts a missing pilot as an ambiguous step (DR-18).
