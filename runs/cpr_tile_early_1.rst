cpr_tile, early sign-off on the placed tile
===========================================

The early sign-off (``make tile-early``) reads the placed DEF with each mode's
constraints and holds them to the limits. Three runs on the first placed tile
settled how the scan ports are constrained and what the sign-off configuration
must state for the tile.

Scan ports in functional mode
-----------------------------

The first constraints budgeted the scan ports in ``shift`` only, with
``scan_en`` held at 0 by case analysis in ``func``. After stitching, the first
flop of each chain times ``SI`` from ``scan_in`` and the last one drives
``scan_out`` in ``func`` too, because the ``SDFH`` timing arcs on ``SI`` carry
no condition on ``SE``. The flow's own check found these four endpoints
unconstrained, and the sign-off failed likewise::

    FAIL  constrained  17 of 19 items passed
            fail input_delay/func: 2 inputs have no set_input_delay: scan_in[0], scan_in[1]
            fail output_delay/func: 2 outputs have no set_output_delay: scan_out[0], scan_out[1]

A false path would have made ``scan_in`` an asynchronous input, which needs a
bounded delay and a listed crossing. We gave the scan ports the same 60%
budgets in ``func`` as every other port instead, and ``scan_en`` stays the only
port without a delay.

Configuration of the tile
-------------------------

The tile's limits hold no port budgets, so the configuration must state them,
and it must list the two modes. Without them the sign-off reads both SDC files
as one mode, where the shift period wins::

    FAIL  constrained  11 of 12 items passed
            fail held: 1 resets or [[inserted]] enables keep one value in every mode: scan_en
    FAIL  sdc          5 of 11 items passed
            fail period/func: clk: 10 ns (at most 1, [[timing.clock]] period_ns)
            fail input_delay/func: ... no [[timing.port]] gives input_ns

With a ``func`` and a ``shift`` mode, each with its own SDC, and one port
entry (inputs and outputs at 0 to 60% of the period, driver
``BUFx4_ASAP7_75t_L``, 4 fF), the early run passes.

==================================  ===========  ===========  =======
Run                                 constrained  sdc          Verdict
==================================  ===========  ===========  =======
Scan ports in ``shift`` only        17 of 19     20 of 20     fail
Modes and port entry missing        11 of 12     5 of 11      fail
Both fixed                          19 of 19     20 of 20     partial
==================================  ===========  ===========  =======

"Partial" is the best verdict an early run gives. The lock, tap and exception
checks passed in all three.

Not checked
-----------

The early run uses ideal clocks and no parasitics, so slack, clock, latency
and reference pins wait for the whole run after routing.
