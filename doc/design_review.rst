Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. Every finding below changed the plan, and the
specification carries the fix. The last column names the test or run that
must show the fix holding.

A second reading of the plan after the RTL freeze raised DR-13 to DR-16. We
wrote a test or check for each and ran it on the frozen design. None of them
failed, so the RTL stayed as it was, and the specification now states
plainly what each case had found open.

A review of the RTL after it had landed raised DR-17, which changed the RTL
of the tile, the feeder and the pilot check.

Release 1.2 makes pilots that keep failing raise the slip likelihood, as a
metal-only change to a base that carries spare cells. The review of that
job raised DR-18 to DR-21 before any of it was built. DR-18 changed the
function itself, and DR-19 to DR-21 the way the base and the change are
built and signed off.

Release 1.3 adds a second speed grade, ``g1100``, at 1.1 GHz beside the
1.0 GHz grade, built from the same repository. The review of that job raised
DR-22 to DR-24 before its plan was issued. They keep the pipeline's depth,
bound the line that the grade may serve, and set its power goals and the
SRAMs' power.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two threshold writes leave the toggle request at 0. A core reset alone
       then returns the core's copy to the default and nothing reloads it, so
       the core decides with the default while APB reads back the written
       value. A counter read during a core reset held ``apb_pready`` low for
       the whole reset.
     - high
     - Each reset is synchronized into the other domain. An APB reset clears
       the core's end of both handshakes, and a core reset makes the APB side
       end a waiting counter read with ``apb_pslverr`` and reload every
       threshold during the core's fixed start-up time. A counter read during
       a core reset completes at once with ``apb_pslverr``.
     - Bench runs of the core reset and the APB reset (one and two prior
       writes, reads during and right after each reset)
   * - DR-2
     - During reset no vector is valid, so every advance clock gate stays
       closed and a gated register never sees its synchronous reset. The
       carry, likelihood and mode stay unknown after reset.
     - high
     - In every unit that holds registers with reset values, a gate's enable
       is the advance signal or the unit's reset.
     - Four-state simulation with ``eq_valid`` low through reset, and the
       bench's core reset in traffic with a non-zero carry and the
       likelihood above the threshold
   * - DR-3
     - At the line rate an invalid cycle can follow an SRAM read. The SRAM
       sees another edge before the tiles capture, and its output is lost.
     - high
     - The SRAMs are clocked through the advance gate, and the project's SRAM
       model leaves the output unknown after an edge without a read.
     - Bench line-rate run, with invalid cycles after reads of both banks, on
       RTL and netlists
   * - DR-4
     - With the pilot inside the differential chain, the symbol after a pilot
       was decoded against the pilot (pilot at lane 20 in quadrant 0, lane 19
       in quadrant 1, data 2 at lane 21 came out as 3).
     - high
     - The chain skips the pilot lane, tiles are told whether and where the
       pilot falls in their group, and the link carries the last data lane.
     - Bench slips run with pilots at lanes 0, 7, 8, 20 and 63
   * - DR-5
     - Tile 0 took lane 63 of the same vector as its reference, and a
       re-anchor cost a second symbol at lane 0.
     - medium
     - A register of the top holds the last data lane of the previous real
       vector and is corrected by the vector's anchor change.
     - Bench slips run (lane 63 changing every vector, gaps between vectors,
       one wrong symbol per slip)
   * - DR-6
     - Four SRAMs facing their tiles needed 187.2 um on a 180 um hub side, two
       rows claimed the corner of the center, and turned SRAMs leave M4 pins
       that the V4 pitch cannot all reach.
     - high
     - SRAMs only in R0, MY, MX or R180, as back-to-back bank pairs around a
       shared pin channel, with the hub redrawn.
     - Floorplan check in CI, global route of the placed top with no
       overflow at the SRAM channels
   * - DR-7
     - Group B's 640 cost bits, the phases and the sideband need about 690
       tracks west of the notch at 16 phases (850 at 20) against 660 to 770
       in a 16 um band.
     - medium
     - The spine band is at least 25 um beside each tile group and sized by
       track count at 20 phases.
     - Global route of the top with a congestion report over the spine
   * - DR-8
     - With registered tile ports, the right-neighbor wait and the pilot
       derotation the pipeline is 21 cycles at full rate, not 19.
     - medium
     - The pipeline table is restated at 21 cycles, and full-rate depth stays
       at 22 or fewer.
     - Bench line-rate run, ``FIGURE latency_cycles`` against the limit of 24
   * - DR-9
     - About 10,000 flip-flops in the top's stages alone put it nearer 25,000
       cells than 18,000.
     - medium
     - The first synthesis gives the real figure and the plan's sizes follow
       it. Nothing is cut or padded.
     - First synthesis of each level, recorded in runs/
   * - DR-10
     - A clipped burst over lanes 16 to 39 saturates group 3's costs. Its
       window is flat, the tie rule gives index 0, and the step from a
       neighbor above index N/2 looks like a quadrant step.
     - medium
     - The tie rule stays, any step into or out of a flat window counts as
       ambiguous for the estimator, and the specification lists the case as a
       known limitation.
     - Bench clipped run with neighbor indices 7, 8 and 9
   * - DR-11
     - A threshold write or a counter snapshot lands two or three core cycles
       after the APB edge, so a precomputed file can't know which vector sees
       it.
     - medium
     - The specification states the crossing window, and the bench accepts
       either outcome inside it and only the new one after it.
     - Bench threshold run at several ``apb_pclk`` phase offsets
   * - DR-12
     - A pilot derotated to (20.3, -0.4) rounds to (20, 0), quadrant 0.
       Turned by a quarter it is (0, 20), which sign-bit quadrants also call
       0, so the center and a tile disagree.
     - low
     - Half-open quadrants that map onto each other under a quarter turn, the
       turn applied before rounding, and a pilot at the origin counts as
       missing.
     - Bench clipped run with pilots on each axis and at the origin
   * - DR-13
     - Data 1, 1, 1 after quadrant 0 is sent as quadrants 1, 2, 3. A clean
       channel delivers 1, 2, 3 in coherent mode and 1, 1, 1 in differential
       mode, so the meaning of ``fec_quadrant`` follows the estimator, while
       the Verification section said a clean channel returns the data.
     - low
     - None to the function. Coherent decoding sends the absolute quadrant,
       as the specification already stated, and ``fec_differential`` marks
       the mode of every vector. The Verification section and the interface now
       say what the FEC gets in each mode.
     - Model self-check "fec_quadrant by mode" (the example above) and the
       clean-channel checks
   * - DR-14
     - An APB reset alone was read as leaving the core's copy at a written
       12 while APB reads 8. A write completing 10 ns after ``rst_n`` rises
       was read as lost, with the core reloading early and the APB end of the
       handshake held in reset.
     - none
     - None. An APB reset returns the core's copy to the defaults, and a core
       reset never resets the APB end, whose reload waits until it sees the
       core running and carries every write before it. A write that meets the
       reload delays it to E + 70 at most. Both rules are now stated in
       "Clocks, resets and modes".
     - Bench run restart (writes from 2 APB cycles before the rise of
       ``rst_n`` to 6 after it, three APB resets alone)
   * - DR-15
     - After a core reset in traffic, the empty slot ahead of vector 0 was
       read as writing group 7's costs and index, the tile-0 reference and the
       carry from a pre-reset SRAM word, and the first pilot as reporting a
       slip in three starting quadrants of four.
     - none
     - None. Only real vectors write the state carried between vectors, and
       the first valid pilot after a reset acquires the count. The reset
       values of that state are now stated for every reset, not only the
       first.
     - Bench run restart (first vector differential from its own pilot in
       each of the four starting quadrants, compared bit for bit)
   * - DR-16
     - The top's 1.5% share of the static drop named a load for the SRAMs
       alone. The tiles hold most of the cells and draw their current
       through the top's mesh, so a top run that counts no tile load passes
       while the real drop is larger.
     - medium
     - The sign-off counts each tile at the power of its own full-rate run
       (9.43 mW) when that run is in the build folder, and none without it,
       as two drop-only runs of the top did. The power plan now states the
       load, and ``make top-signoff`` stops until the tile's run exists.
     - Top sign-off run 2: 1.16% on VDD and 1.30% on VSS with the tiles'
       load, 1.56% with the tile's own drop (own IR share check)
   * - DR-17
     - The reset of the tile, the feeder and the pilot check reaches no
       register with a reset value. It only opens the clock gate during a
       reset, and what the registers behind it capture then never reaches an
       output, so the reset, the tile's ``rst_n`` port and its distribution
       to the ten leaf registers serve nothing.
     - low
     - Removed from the RTL: the tile's ``rst_n`` port, the leaf registers of
       the tile, the feeder and the pilot check, and the OR with the reset in
       their gate enables.
     - The clean build's sign-off of both levels ("tile signoff 3" and "top
       signoff 3"): bench, gate-level runs, coverage and mutants (30 of 30
       at each level, 20 of 20 in the top's control draw), and the
       four-state simulation, all passing after the change
   * - DR-18
     - The change first made a pilot missing when its derotated ``I`` and
       ``Q`` both lie within ±3. The rounded pilot is never formed, since
       each of the 20 derotators tests its 17-bit products for zero, so the
       floor needs -895 <= ``u``, ``v`` <= 895 in every derotator, some 340
       to 780 gates, while a metal-only change has a few dozen spare cells
       in reach of the pilot check.
     - high
     - A pilot is missing only at the origin, as before, and a missing pilot
       adds one step to the estimator's ambiguity count ``M``, saturating at
       15. ``AMBIGUOUS_COUNT`` and ``MISSING_PILOT_COUNT`` count as before.
     - Bench run reset_core on the missing_pilots case (runs of missing
       pilots across the threshold, at ``M`` = 14 and 15, after each core
       reset and beside slips) with the model's self-check of that case, and
       four faults in the top's sign-off configuration (the step dropped,
       doubled, counted in ``AMBIGUOUS_COUNT`` and unsaturated), each
       failing the bench; the patch's 16 gates against the spares within
       50 um of the ambiguity count, in the records of "top base 1" and
       "top base 2"
   * - DR-19
     - The base and the sign-off of the change read the same RTL, model and
       cases. With the change in ``rtl/`` the base already has it, and
       without it the bench fails on the first missing pilot.
     - high
     - The repository carries the new function, and the top's layout is
       built from the base's own copy of the slip estimator in
       ``eco/base``, which the base was signed off with at its own commit.
       A synthesis of the module from that file, which has two comment
       lines more, gave another netlist than one from ``rtl/``, so the copy
       was in place before the base was built.
     - The clean build of the release rebuilds the base and the make step
       ``base-digest`` holds its routed DEFs to the digests recorded at the
       base's sign-off; ``base-digest-bad`` fails on a copy with one cell
       moved
   * - DR-20
     - A power goal at the unrecovered figure of release 1.1 (157.01 mW)
       leaves a patch of hundreds of toggling gates nothing, since no cell
       may be resized in a metal-only change.
     - medium
     - The patch is 16 gates on registered signals, and the goal of
       157.0 mW holds for the base and the patched top alike.
     - Power of the base and of the patched top in the sign-off, in the
       records of "top base 2" and of the release ("top signoff 8")
   * - DR-21
     - The router moves neighbouring wires and clock trunks, and the flow's
       timing ECO takes out and puts back fill, while the frozen check holds
       fill, the clock tree and the unchanged masks. The top's FF skew kept
       1.4 ps in release 1.1.
     - medium
     - The patch is routed in a scratch session from the patched DEF with
       every other net held as a special net, clock nets first, on M2 and
       M3, and its wires are spliced back. Fill is never touched.
     - The sign-off's ``frozen`` check against the base with ``layers``
       holding every mask from V3 up, and the project's clock tree and flat
       timing checks on the patched top, in the release's clean build
       ("top signoff 8")
   * - DR-22
     - The grade's first plan added one register stage. The locked testbench
       follows every vector through exactly the stages of release 1.2, so a
       vector presented in cycle 0 would leave in cycle 22. The bench then
       reports it due with ``fec_valid`` low in cycle 21 and a mismatch
       against the next vector in cycle 22, in every run, on RTL, netlists
       and mutants alike.
     - high
     - The grade keeps the 1.0 GHz grade's stages and closes its paths
       within them, by restructuring logic within a stage, moving work
       between the stages of one unit, placement, sizing and SLVT. No RTL
       differs between the grades.
     - The locked testbench, unchanged, on the grade at 0.909 ns on RTL and
       netlists, with ``signoff lock``, in the grade's CI lanes and its
       first sign-off runs ("tile g1100 signoff 1", "top g1100 signoff 1"):
       the bench 16 of 16 on the RTL and 24 of 24 gate-level runs at the
       top, ``lock`` 3 of 3
   * - DR-23
     - The first plan served a line of up to 65.8 GBd. The 24-cycle bound
       needs invalid cycles singly and at least 15 apart, at least 14 valid
       cycles in 15, which at 70.4 GBd is a line of at least 65.7 GBd. The
       400ZR line on the grade is 85% valid, and a vector presented in cycle
       0 with invalid inputs at 1, 8, 15 and 21 leaves in cycle 25.
     - high
     - The grade serves a 65.8 GBd line, the 1.0 GHz grade's share of valid
       cycles (59.84 of 64). The specification and the integration notes
       state that line and that a line below 65.7 GBd (70.4 x 14/15) needs
       the 1.0 GHz grade.
     - The specification's and the integration notes' sections "Speed grade
       g1100", and the grade's line-rate run, ``FIGURE latency_cycles``
       against the locked goal of 24: 23 cycles ("top g1100 signoff 1")
   * - DR-24
     - The first plan scaled both power goals by 1.1 and nothing else.
       Release 1.2's tile scaled to 1.1 GHz draws about 9.21 mW, 0.1 mW
       under 8.46 x 1.1, while the grade's tile needs about 43 ps more setup
       slack than 1.2's (+62.8 ps at 1.0 ns against +15 ps at 0.909 ns), and
       SLVT cost about 0.1 mW a thousand cells in the first 1.2 base. An
       added stage would cost at least 1,024 flip-flops at the top, or 128 to 272 a tile in the
       derotator. The SRAMs were still taken at 2.5 mW, though the same
       energy per access is 2.75 mW at 1.1 GHz.
     - medium
     - No added stage (DR-22). Power goals of 176.0 mW at the top and 9.5 mW
       a tile, about 2% more energy per symbol than the 1.0 GHz grade's, with
       cell area of at most 10,250 um2 at the top and 2,780 um2 a tile. Each
       SRAM is taken at 2.75 mW in the grade's locked limits, for power and
       drop.
     - The grade's power goals and drop in its sign-off ("tile g1100 signoff
       1", "top g1100 signoff 1"): 171.16 mW at the top and 9.150 mW a tile,
       against release 1.2 scaled to 1.1 GHz (172.4 mW, 9.21 mW), and a drop
       of 0.87% and 0.25% with the SRAMs at 2.75 mW
       (runs/azalea_cpr_release_4.rst)
