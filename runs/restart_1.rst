Restart run on the frozen RTL
=============================

DR-13 to DR-15 of the design review each named a way the frozen RTL might
fail. We added the ``restart`` case and its bench run, and a model check of
what ``fec_quadrant`` carries in each mode, and ran them on the RTL as it
stands. Nothing failed, so the RTL is unchanged.

The bench run passed in the sign-off's bench check at both levels
(``signoff run ... --only lock,design,bench``), 16 of 16 items at the top with
the new run among them, and ``bench_latency_cycles`` stayed at 23. Run alone
in Verilator at ``apb_pclk`` offsets of 0, 150, 333, 500, 667 and 900 ps it
passed every time::

    test restart, case restart: 2710 lines, 1088 vectors, clk 1.000 ns, apb_pclk offset 500 ps
    908 vectors delivered, 296 of them as in expect_alt.hex alone, worst latency 21 cycles
    BENCH PASS

The four-state simulation on the same stimulus (``make four-state
FOUR_STATE_CASE=tests/cases/restart FOUR_STATE_LINES=2710``) passed too.

To see that the run can fail, we built it once more on changed copies of the
RTL outside the repository, one change at a time, at offsets 0 and 500 ps.

======================================================  =====================================
Change in the copy                                      Outcome
======================================================  =====================================
Group 7's costs, index and flatness taken from every    fails, first vector after a reset
slot, empty ones too
Tile-0 reference taken from every slot                  fails, lane 0 or 1 of a first vector
No acquisition rule, so the first pilot can slip        fails, ``fec_slip`` on a first vector
No reload after a core reset                            fails, first vector after a reset
Reload taken by the core at its release, and writes     fails, first vector after the write
held while the APB side sees the core in reset          at 0 APB cycles from the rise
Core's copy kept through an APB reset                   fails, after the first APB reset
======================================================  =====================================

A probe in a separate build of the unchanged RTL showed where the writes fell
(offset 0 ps). Without a write the reload was sent between E + 38 and E + 46
and landed two cycles later. A write at E + 34 made it wait until E + 64,
one at E + 42 shared its edge, and writes issued while the reload was in
flight loaded between E + 70 and E + 78.

Not run: the gate-level simulations, coverage and mutants of the sign-off,
which need the netlists and the full function check.
