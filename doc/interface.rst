Azalea-CPR interface
====================

Azalea-CPR sits between the MIMO equalizer and the FEC of one polarization.
It takes a vector of 64 symbols per ``clk`` cycle from the west edge, the
pilot sideband from the frame synchronizer across the notch, and delivers
derotated symbols, quadrants and a slip likelihood on the south edge. A
32-bit APB4 port on the southern arm's east edge carries the thresholds and
the slip counters. The function behind the ports is defined in the
*Azalea-CPR specification*.

Top ports
---------

=========================  ===  =====  ============  ===========================
Port                       Dir  Width  Clock         Use
=========================  ===  =====  ============  ===========================
``clk``                    in   1                    Core clock, 1.0 GHz, or
                                                     1.1 GHz in grade ``g1100``
``rst_n``                  in   1      async         Core reset, active low
``eq_valid``               in   1      ``clk``       A vector is present
``eq_symbol_i``            in   512    ``clk``       Lane ``l`` at ``8l+7:8l``
``eq_symbol_q``            in   512    ``clk``       Lane ``l`` at ``8l+7:8l``
``fs_pilot_valid``         in   1      ``clk``       The vector holds a pilot
``fs_pilot_lane``          in   6      ``clk``       Its lane
``fs_pilot_quadrant``      in   2      ``clk``       Its transmitted quadrant
``fec_valid``              out  1      ``clk``       A real vector is delivered
``fec_symbol_i``           out  512    ``clk``       Derotated, lane ``l`` at
                                                     ``8l+7:8l``
``fec_symbol_q``           out  512    ``clk``       Derotated
``fec_quadrant``           out  128    ``clk``       Decoded quadrant, lane
                                                     ``l`` at ``2l+1:2l``
``fec_slip_likelihood``    out  4      ``clk``       Likelihood ``L``
``fec_differential``       out  1      ``clk``       Differential decoding
``fec_pilot``              out  1      ``clk``       A valid pilot was seen
``fec_slip``               out  1      ``clk``       A slip was detected
``apb_pclk``               in   1                    APB clock, 100 MHz
``apb_presetn``            in   1      async         APB reset, active low
``apb_psel``               in   1      ``apb_clk``   APB4
``apb_penable``            in   1      ``apb_clk``   APB4
``apb_pwrite``             in   1      ``apb_clk``   APB4
``apb_paddr``              in   12     ``apb_clk``   Byte address
``apb_pwdata``             in   32     ``apb_clk``   APB4
``apb_pstrb``              in   4      ``apb_clk``   Byte strobes of a write
``apb_pprot``              in   3      ``apb_clk``   Ignored
``apb_prdata``             out  32     ``apb_clk``   APB4
``apb_pready``             out  1      ``apb_clk``   APB4
``apb_pslverr``            out  1      ``apb_clk``   APB4
``scan_en``                in   1      ``clk``       Scan shift
``scan_in``                in   17     ``clk``       Chain ``c`` at bit ``c``;
                                                     chain 16 on ``apb_clk``
``scan_out``               out  17     ``clk``       As ``scan_in``
=========================  ===  =====  ============  ===========================

The sideband comes in the same cycle as its vector and is ignored when
``eq_valid`` is low. ``fec_quadrant`` carries the absolute quadrant of every
lane in a coherent vector and the decoded data in a differential one, and
``fec_differential`` says which. The pilot lane keeps its absolute quadrant
in both. The FEC's part in each mode is given in the *Azalea-CPR
integration notes*, "Quadrants at the FEC". Every output is driven from a register. While
``fec_valid`` is low the data outputs hold the last real vector, or zero
after a reset. ``fec_valid`` is high for exactly one cycle per real vector.

Between core resets, ``fec_slip_likelihood`` and ``fec_differential`` change
only with a vector that has a valid pilot (``fec_pilot`` high). The
likelihood then takes in the ambiguous steps since the previous valid pilot
and one more step for each missing pilot in between, as the *Azalea-CPR
specification* gives it in "Slip estimator and decoding mode". A run of
missing pilots can therefore raise the likelihood past the threshold at the
next valid pilot, and that vector is decoded differentially.

Tile ports
----------

All eight tiles are one module, ``cpr_tile``, with ``NUM_PHASES`` = ``N``
(20). Every data input is registered inside the tile on the advance signal,
and every output comes from a register. ``feed_advance`` is the exception: it
drives the enable of the tile's clock gate directly, so it must come from a
register of the top, and the top's input stage keeps one copy for each tile.
The tile has no reset, since none of its registers has a reset value. After a
core reset it may hold anything from before the reset, which the top's output
stage never passes on.

=========================  ===  =====  ===========================================
Port                       Dir  Width  Use
=========================  ===  =====  ===========================================
``clk``                    in   1      Core clock
``feed_advance``           in   1      Registered advance for this tile
``feed_test_i``            in   12     Test symbols, 6 bits each, lane ``8t`` low
``feed_test_q``            in   12     As ``feed_test_i``
``cost_out``               out  10N    Cost of phase ``b`` at ``10b+9:10b``
``phase_index``            in   5      Fine index ``k[t]``
``phase_quadrant``         in   2      Count ``Q[t]``
``phase_differential``     in   1      Mode of the vector
``phase_pilot``            in   1      The pilot lane falls in this group
``phase_pilot_lane``       in   3      Its lane within the group
``delay_symbol_i``         in   64     Raw lanes ``8t`` to ``8t+7``
``delay_symbol_q``         in   64     As ``delay_symbol_i``
``link_quadrant_in``       in   2      Quadrant of the last data lane before
                                       the group
``link_quadrant_out``      out  2      Quadrant of the group's last data lane
``out_symbol_i``           out  64     Derotated lanes
``out_symbol_q``           out  64     As ``out_symbol_i``
``out_quadrant``           out  16     Decoded quadrants
``scan_en``                in   1      Scan shift
``scan_in``                in   2      Two chains
``scan_out``               out  2      Two chains
=========================  ===  =====  ===========================================

``cost_out`` leaves at R7 for the vector whose test symbols entered at R4.
``phase_*`` and ``delay_*`` enter at R16 together. ``link_quadrant_out``
comes from the register of R18 and ``link_quadrant_in`` is registered at R19.
Tile ``t`` takes ``link_quadrant_in`` from tile ``t-1``; tile 0 takes it from
the top's reference register, corrected by the vector's ``delta``.

APB registers
-------------

The port is an APB4 slave with a 12-bit byte address. Only word accesses
are decoded (``apb_paddr[1:0]`` ignored).

=======  ===========================  ======  ===========================================
Offset   Register                     Access  Fields (reset value)
=======  ===========================  ======  ===========================================
0x000    ``ID``                       RO      ``[31:8]`` 0x435052, ``[7:0]`` ``N``
0x004    ``STATUS``                   RO      ``[0]`` core in reset or start-up:
                                              the core's running flag,
                                              inverted, through a two-stage
                                              synchronizer into ``apb_pclk``.
                                              The flag is cleared at ``clk``
                                              edge R + 3 and set at E + 71. A
                                              read answered at the third
                                              ``apb_pclk`` edge after the
                                              change or later sees it (the
                                              fourth if the first stage
                                              resolves late).
                                              ``[1]`` threshold load or reload
                                              in flight
0x008    ``THRESHOLD``                RW      ``[3:0]`` threshold (8),
                                              ``[7:4]`` slip_weight (8),
                                              ``[11:8]`` ambiguity_band (1),
                                              ``[13:12]`` leak (1)
0x010    ``SLIP_COUNT``               RO      ``[15:0]`` detected slips
0x014    ``MISSING_PILOT_COUNT``      RO      ``[15:0]`` missing pilots
0x018    ``AMBIGUOUS_COUNT``          RO      ``[15:0]`` ambiguous steps
=======  ===========================  ======  ===========================================

R is the first rising edge of ``clk`` that samples ``rst_n`` low and E the
first that samples it high (*Azalea-CPR specification*, "Core reset alone").
Unused bits read as zero and ignore writes. ``MISSING_PILOT_COUNT`` adds one
for each missing pilot. ``AMBIGUOUS_COUNT`` adds the ambiguous steps of each
real vector (0 to 8) and leaves out the step that a missing pilot adds to
the estimator's count.

Access rules
~~~~~~~~~~~~

============================================  ====================================================
Access                                        Outcome
============================================  ====================================================
Read of ``ID``, ``STATUS``, ``THRESHOLD``     No wait state
Write of ``THRESHOLD``, no load in flight     No wait state. The bytes named by ``apb_pstrb``
                                              are written and a load into the core starts.
Write of ``THRESHOLD`` during a load          Wait states until the previous load is
                                              acknowledged, then as above. The register
                                              reads back the new value from then on.
Read of a counter, core running               3 wait states while a snapshot of all three
                                              counters is taken, then its value
Read of a counter, core in reset or start-up  Completes at once with ``apb_pslverr`` and zero data.
                                              A counter read is answered with
                                              ``apb_pslverr`` exactly when a ``STATUS``
                                              read answered at the same edge would
                                              read ``STATUS[0]`` = 1.
Core enters reset during a counter read       Completes after 1 to 3 wait states in one
                                              of three ways: with ``apb_pslverr`` and
                                              zero data; with the count if the
                                              snapshot landed before the reset
                                              cleared the counters; or with zero data
                                              and no ``apb_pslverr`` if the snapshot
                                              landed after the reset cleared the
                                              counters but before the APB side saw
                                              the reset
Write of a read-only register                 No wait state, ``apb_pslverr``, no effect
Any unmapped offset                           No wait state, ``apb_pslverr``, zero data
Any access while the APB domain is in reset   ``apb_pready`` low until the reset has ended.
                                              The domain is in reset from the third
                                              ``apb_pclk`` edge after ``apb_presetn``
                                              falls. A transfer answered at that edge,
                                              whether its setup phase or its last wait
                                              state ends there, completes at the next
                                              edge; a write answered so has no effect.
                                              A transfer still waiting at that edge (a
                                              counter read, or a write during a load)
                                              is held until the reset has ended.
============================================  ====================================================

A threshold load is in flight from the ``apb_pclk`` edge that writes the
register until its acknowledge returns, at the second ``apb_pclk`` edge after
it. A ``STATUS`` read or ``THRESHOLD`` write answered at that edge or before
still sees the load: ``STATUS[1]`` reads 1 and the write waits. A write whose
setup phase directly follows the completion of the previous write therefore
gets one wait state, and a later one none.

A threshold write during a core reset is kept in the APB register and loaded
when the core leaves reset. A write during the start-up can meet that reload.
Whichever is sent first is loaded first and the other waits for its
acknowledge (on the same ``apb_pclk`` edge they are one load). Both carry the
register's value, so the core ends with the last value written. A write that completes before the first accepted vector
applies from that vector (see *Azalea-CPR specification*, "Core reset
alone"). Counters clear only on a core reset. The order of
accesses is free: a counter read never waits for a threshold load, and a
threshold write never waits for a snapshot.
