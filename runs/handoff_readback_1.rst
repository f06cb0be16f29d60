Hand-off read-back 1
====================

We gathered the hand-off set of the top with ``make handoff`` from the
reference build of commit ``721b6c1``, the build that gave SIGNOFF PASS at
both levels (the checkout at ``ea82c22`` has the same layout inputs). We then
read it back with ``make handoff-check`` as the DSP would read it. The
read-back fails on two points, which are open: the GDS still draws the die
outline and the notch's placement blockage over the notch, and the FF
Liberty states a clock insertion 32 ps above the routed top's. Everything
else passes.

What was read
-------------

The set holds the top's GDS with the eight tiles merged, the LEF of the L,
the SS, TT and FF Liberty, the netlists and SPEF of the top and of the tile,
and the SDC of the functional and the scan shift mode. The manifest gives
each file's checksum, corner, mode and source. Both SDC files were written
again from the routed database, so the budgets' reference registers are
resolved and the sign-off helper is no longer needed. The functional one is
identical to the final stage's own SDC.

The check reads the manifest, LEF, netlist and Liberty as text and the GDS
with KLayout. Then, in a fresh timing session for each corner, it links the
Liberty on a netlist with two instances (``u_x`` and ``u_y``, one per
polarization). The routed top's clock insertion comes from the final
stage's clock check (mean register arrival, 327.2 ps at SS and 209.2 ps at
FF).

Results
-------

=====================  ======  ====================================================
Check                  Result  Figures
=====================  ======  ====================================================
Manifest               PASS    11 of 11 views with matching checksums
Ports                  PASS    31 ports, 2,321 bits, equal in LEF, netlist and each
                               Liberty by name, direction and width
Pin places             PASS    2,321 pins on their edge and stretch, on M4 or M5,
                               each on a 48 nm track
Notch in the LEF       PASS    28 OBS and 2,363 PIN shapes on 14 layers, none in it
Notch in the GDS       FAIL    2 shapes in the top cell, on 235/0 and 31/0
GDS instances          PASS    none in the notch, 8 tiles with layout, 8 SRAMs as
                               an empty cell
Two instances          PASS    linked at SS, TT and FF
Insertion, SS          PASS    model 326.2 ps, routed 327.2 ps
Insertion, FF          FAIL    model 241.6 ps, routed 209.2 ps (+32.4 ps, limit 5)
Port budgets           PASS    every eq\_, fs\_, fec\_ and APB group at SS and FF
=====================  ======  ====================================================

The budget lines come from the timing session. Each arc's bound is derived
from the clock at the macro's pin plus the model's insertion, since the
DSP's tree must bring the macro's registers level with its own::

    PASS budget SS eq_ setup: 2050 inputs, worst setup 9.0 ps at u_x/eq_symbol_q[136], at most 243.8 ps (1000 - 30 - 400 - 326.2), slack 234.8 ps
    PASS budget SS eq_ hold: 2050 inputs, worst hold 220.2 ps at u_x/eq_symbol_i[354], at most 318.2 ps (326.2 - 8), slack 97.9 ps
    PASS budget SS fs_ setup: 18 inputs, worst setup -42.9 ps at u_x/fs_pilot_quadrant[1], at most 193.8 ps (1000 - 30 - 450 - 326.2), slack 236.7 ps
    PASS budget SS fec_ latest: 2320 outputs, latest clock to output 611.8 ps at x_fec_symbol_i[134], at most 796.2 ps (1000 - 30 - 500 + 326.2), slack 184.4 ps
    PASS budget SS fec_ earliest: 2320 outputs, earliest clock to output 421.2 ps at x_fec_symbol_i[186], at least 334.2 ps (326.2 + 8), slack 87.1 ps
    PASS budget FF eq_ hold: 2050 inputs, worst hold 154.9 ps at u_x/eq_symbol_q[385], at most 233.6 ps (241.6 - 8), slack 78.7 ps
    PASS budget FF fec_ earliest: 2320 outputs, earliest clock to output 256.9 ps at x_fec_symbol_i[186], at least 249.6 ps (241.6 + 8), slack 7.3 ps
    PASS budget FF apb_ hold: 58 inputs, worst hold 27.8 ps at u_x/apb_pwdata[5], at most 43.9 ps (51.9 - 8), slack 16.1 ps, 50 unread by the model (apb_paddr x2, apb_pwdata x18, apb_pstrb x2, apb_pprot x3)

The 25 APB inputs of each instance that the model gives no arc have no
timing group in the Liberty at all, so nothing inside reads them. Every
other input and output of the groups has a path.

Open faults
-----------

**Notch in the GDS.** The stream writes the DEF's die area as a box on
235/0, the layer map's DIEAREA, and the notch's placement blockage as a
box on 31/0, which the layer map does not name::

    FAIL notch gds top_cell: 45 layers, 2 shapes of azalea_cpr itself in the notch 235/0 31/0

Neither is a drawn layer, but both would lie under the frame synchronizer
once the DSP merges its GDS. The fix is in the GDS stream: switch off the
placement blockages and draw the outline as the L. Because that changes a
sign-off input, the layout checks of the sign-off must then run again.

**FF insertion.** The FF model states 192.7 to 290.5 ps inside the macro,
against 196.0 to 218.8 ps at the routed top's registers. The views are
written one corner per session, and each session reads the level's extra
libraries from ``EXTRA_LIBS``, which names the tile's SS view. The TT and FF
models of the top therefore carry the tiles' SS clock trees (about 160 ps
instead of 95 ps at FF). The SS model matches within 1 ps. The fix is to
read ``EXTRA_LIBS_<corner>`` in the views' sessions and write the TT and FF
views again. The FF port budgets above pass on the wrong insertion, and
they must be read again after the fix.

Notch fix
---------

The stream of the GDS now takes the notch from the DEF. A placement blockage
that covers a corner of the die is cut from the outline, and every placement
blockage of the design's own cell is then dropped. The outline on 235/0 is
the L and 31/0 is gone. The tile has no placement blockage, and its GDS
streamed again is identical to the old one byte for byte.

We streamed the reference top of ``721b6c1`` again with the stream of
``e556d63`` and compared both files cell by cell and layer by layer (shape
count, area and the sorted list of shapes). Of 3,379 entries, 3,377 are
identical, and the two that differ are the markers:

=================================  ========================  ==========================
Layer of ``azalea_cpr`` itself     Before                    After
=================================  ========================  ==========================
235/0 (DIEAREA)                    1 box, 144,521.6 um2      1 polygon (L), 108,391.2 um2
31/0 (placement blockage)          1 box, 36,130.4 um2       none
=================================  ========================  ==========================

``make handoff`` and ``make handoff-check`` on the new GDS then give::

    PASS notch gds top_cell: 44 layers, 0 shapes of azalea_cpr itself in the notch
    PASS notch gds flat: 0 shapes of any cell in the notch
    PASS notch gds instances: 0 instances placed in the notch

The FF insertion is unchanged (+32.4 ps) and is still the one failing step.
Because the GDS is a sign-off input, we ran the sign-off's ``lvs`` on the
new top GDS. It passed (7 of 7 items, 627 s, with its notes that the
SRAMs are black boxes and that ``cpr_tile`` is traced to its pins only). The
top's ``drc`` was started at two jobs and stopped while it was still cutting
its 305 windows, because it needs about an hour at twelve. DRC has therefore
not been run on the new GDS, and it must be run before the set is handed
over.

Failing input
-------------

``make handoff-check-bad`` copies the LEF with ``fs_pilot_valid`` moved 5 um
north into the notch and reads the set back with it. The read-back exits 1
with::

    FAIL pin_places: 2321 pins against 9 regions, 1 off their edge, stretch, layer or track fs_pilot_valid off the edge
    FAIL notch lef: 28 OBS and 2363 PIN shapes on 14 layers (LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad SLVTN SLVTP), 1 in the notch PIN fs_pilot_valid M5

On the clean build
------------------

The fast and typical views were then written with the tiles' views of their
own corner, and the LEF with Pad free and ``SYMMETRY X Y``. ``make signoff``
on the clean build of commit ``78f5b3e`` gathered and read back the set, and
every line passed, the insertion among them::

    PASS insertion SS: model 331.2 ps, routed top 327.2 ps, +4.0 ps, limit 5 ps
    PASS insertion FF: model 207.3 ps, routed top 209.7 ps, -2.4 ps, limit 5 ps
    PASS notch gds flat: 0 shapes of any cell in the notch

The rest of that run's lines are in ``azalea_cpr_closure_1.rst``.

Not checked
-----------

The LEF was not placed in a scratch database with two instances side by
side. Only the Liberty was linked twice. The SDC files were not read by a
timing session of the level above, and the SPEF and netlists were only
checksummed, not read. Scan shift has no timing model, and the SRAM layout
that must replace the empty cell is not part of the set.
