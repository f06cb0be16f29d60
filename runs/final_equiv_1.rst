Final netlists against the RTL 1
================================

The sign-off's comparison of the routed netlists with the RTL passes at both
levels, but it is not a full proof. It proves every output, clock and reset,
and leaves the next state of some registers to 64 random runs of 20,000
cycles. In the clean build of commit ``78f5b3e`` these were:

==========  ========================================================  =====  ===============
Level       Registers left to random cycles                           Bits   Of all points
==========  ========================================================  =====  ===============
cpr_tile    derotator products, ``g_lane[*].u_derotator.u``           240    943 of 6,655
            and ``.v``
cpr_tile    cost search rotations,                                    461
            ``u_bps_cost_*.g_phase[*].rotated_i`` and ``rotated_q``
cpr_tile    cost sums, ``u_bps_cost_*.cost``                          242
azalea_cpr  window sums, ``u_phase_network.window_sum``               530    1,002 of 46,740
azalea_cpr  pilot derotators,                                         471
            ``u_pilot_check.g_phase[*].u_derotator.u`` and ``.v``
azalea_cpr  ``u_phase_network.ambiguous_steps[1]``                    1
==========  ========================================================  =====  ===============

CI proves only the placed netlists with the equivalence checker, so a change
that the clock tree, the routing repair or the top's ECO makes to one of
these multipliers or adders was covered by random cycles alone. ``make
final-equiv`` now runs the same proof on each level's ``7_final.v`` as a step
of ``make signoff``. It reads the netlists where the layout left them and
rebuilds nothing. We ran it on a copy of that clean build at 4 threads, and
the stage stamps and final netlists were byte for byte the same afterwards.

Fill, decap and tap cells
-------------------------

The final netlists hold fill, decap and tap cells, which have no signal pins
and which no timing library defines. The placed proof's job on the tile's
final netlist passed, but only because the checker dropped all 19,274 of
them by a guess, and it would drop any other undefined cell the same way.
With guesses refused it rejected the first filler, and naming the cells as
ignored did not help, since it counts that as a guess too. The recipe now
takes the instances with no connections of the cell types that the cell LEFs
class as ``CORE SPACER`` or ``CORE WELLTAP`` out of its copy of the netlist,
and runs with guesses refused, so any other unknown cell stops the proof.

==========  =======  =======  ==========  ==============
Level       Fill     Decap    Tap         Hold buffers
==========  =======  =======  ==========  ==============
cpr_tile    10,142   8,410    722         461
azalea_cpr  42,875   132,511  10,146      13,830
==========  =======  =======  ==========  ==============

The hold buffers (``HB1xp67`` to ``HB4xp67``, and ``BUFx2`` and ``BUFx4``
cells that the repair named ``hold*``) are ordinary buffers in the library,
so they are compared as logic and need nothing else.

Runs
----

The first run used the recipe before it was committed, and the second ran
from commit ``b25a0a2``. The machine's load average was between 2.5 and 4.7
during both. The checker's own verdict lines are kept with the tools' log excerpts.

============================  ===========  ========  ========  =======================
Job                           Result       Run 1     Run 2     Difference found at
============================  ===========  ========  ========  =======================
tile, final netlist           equivalent   12 s      15 s
top, final netlist            equivalent   21 s      26 s
tile, one gate changed        difference   43 s      49 s      ``out_symbol_i[0]``
top, one gate changed         difference   119 s     151 s     ``u_tile_6`` pin
                                                               ``phase_index[3]``
============================  ===========  ========  ========  =======================

The passing run::

    19274 fill, decap and tap instances taken out
    final-equiv: cpr_tile passed in 15 s
    185532 fill, decap and tap instances taken out
    final-equiv: azalea_cpr passed in 26 s

The tile proves its 346 outputs. The top proves its 1,194 outputs and the
3,488 input pins of its tiles and SRAMs, which it takes as boxes. Registers
are free on both sides, so the products and sums above are proved through
everything that they drive at those points rather than bit by bit.

``make final-equiv-bad`` swaps the gate that drives one register's data pin in
a copy of the final netlist for a cell of the same pins, and passes only when
the checker reports a difference. On the tile it changed a gate of lane 0's
derotator product::

    change_gate: _22579_ from OA21x2_ASAP7_75t_L to AO21x2_ASAP7_75t_L, the driver of g_lane[0].u_derotator.u[15] (net _04166_)
    make[1]: *** [Makefile:189: build/cpr_tile/changed_equiv.pass] Error 1
    final-equiv-bad: the proof failed in 49 s

The checker's counterexample runs 10 cycles to ``out_symbol_i[0]``. The same
target with ``CHANGED_GATE_LEVEL=azalea_cpr`` and
``CHANGED_GATE_REGISTER=u_phase_network.window_sum[1500]`` changed ``_076184_``
in the same way and failed in 151 s, with a counterexample of 25 cycles to
the phase index that tile 6 receives.

What this covers
----------------

The README's status section puts it this way:

    The sign-off's comparison with the RTL leaves some compare points to 20,000
    random cycles rather than a proof: 943 of 6,655 in the tile (the registers of
    the derotators' products, ``g_lane[*].u_derotator.u`` and ``.v``, and of the cost
    search's rotations and sums in ``u_bps_cost_*``) and 1,002 of 46,740 at the top
    (the phase network's window sums, ``u_phase_network.window_sum``, the pilot
    check's derotators and one bit of ``u_phase_network.ambiguous_steps``). The
    equivalence checker proves them. ``make final-equiv``, a step of ``make signoff``,
    proves each level's final netlist, after routing and the top's ECO, equal to
    its RTL, and CI proves the placed netlists in the same way. Both compare every
    output and, at the top, every input pin of the tiles and SRAMs, with the
    registers free, so these registers are proved through everything they drive.
    On the clean build of ``78f5b3e`` both final proofs passed, in 15 and 26 s, and
    one changed gate in a derotator product or a window sum failed them
    (runs/final_equiv_1.rst). That step was run on its own, not yet inside a full
    ``make signoff``.

The sign-off command itself was not run here, and neither was CI, although
the placed proof's job file comes out the same as before. Both proofs hold
``scan_en`` at 0, so the shift mode is left to the scan shift simulation of
the final netlists. At the top the control rule is off with two clocks, so
glitches and crossings are left to the sign-off, and the inside of each
tile is the tile's own proof.

The stage stamps hash the make include that holds the recipe, so the first
stage target after this change rebuilds each level once, as a clean ``make
signoff`` does anyway.
