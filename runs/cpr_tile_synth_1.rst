cpr_tile, first synthesis
=========================

This is the first synthesis of the full tile RTL at ``NUM_PHASES`` = 16, at the
slow corner (SS, 0.63 V, 100 C) with the functional constraints, from
``make tile-synth``. It fixes the tile's size for the floorplan.

Results
-------

=========================  ===============  ============================
Figure                     Result           Plan
=========================  ===============  ============================
Cells                      15,524           about 24,000
Flip-flops                 1,864 (DFFHQN)
Clock gates                1 (ICGx2)
Cell area                  2,051.7 um2
SLVT cells                 1,696 (10.9%)    at most 32%
Worst path, estimate       +1 ps
Worst path, ideal wires    -45.3 ps
=========================  ===============  ============================

The estimate counts wires, the clock tree and port buffers as the router will
build them, and met the 1000 ps clock with 1 ps to spare. The ideal-wire
figure comes from the synthesis timing report, which sizes every net by fanout
and repairs nothing, so it is the pessimistic one.

The tile is about two thirds of the planned 24,000 cells. The plan's figure
was an estimate from the register count, and we size the floorplan from this
synthesis instead of padding the tile. The locked ceiling is 48,000 cells.

Worst path
----------

The latest path runs from the registered phase index (``index_16``, R16) into
the full-precision product of a derotator (``g_lane[4].u_derotator.u``, R17):
the coefficient lookup by index, a wide OR that selects the partial products
(fanout 130), then a carry-save tree of about 20 full adders. The same
structure sets the next paths in all eight lanes. The test-symbol register
(``test_q``, R4) into the rotation of the phase search (R5) is 3 ps behind it.

::

    Startpoint index_16[0], clk rising
      71.1   index_16[0] CLK -> QN (DFFHQNx1)      fanout 4
      86.2   _19055_ (OR2x6)                       fanout 130
     ...     17 adder and AO/OA stages
    Endpoint g_lane[4].u_derotator.u[15]/D, slack -45.3 (ideal wires)

No RTL change is asked for: the path meets the clock by the layout estimate,
and the placed tile meets it too (see the first placement).

Not checked
-----------

The netlist was not simulated and not run through the sign-off's size check.
Its equivalence with the RTL was proved only after placement, on the placed
netlist.
