# Azalea-CPR

Azalea-CPR is the carrier phase recovery of one polarization of a 400ZR
coherent DSP. Every 1.0 GHz cycle it takes 64 equalized 16QAM symbols, finds
the phase by blind phase search over 20 test phases in eight lane groups,
resolves the quadrant with pilots, derotates the raw symbols that an SRAM
delay line held meanwhile, and hands the FEC the derotated symbols, their
decoded quadrants and a slip likelihood. It is hardened on ASAP7 as an
L-shaped macro: eight identical tiles (`cpr_tile`) under a top (`azalea_cpr`)
with eight SRAMs, in a 380.16 um box whose north-east quarter is left to the
frame synchronizer. A second speed grade of the same macro, `g1100`, runs
its core clock at 1.1 GHz for a 65.8 GBd line, with the same function,
pipeline, outline and pins, and both grades are built from this repository.

![Routed top: tiles and SRAMs in cyan, the units highlighted, the notch in grey](runs/azalea_cpr_route.png)

## Releases

A release is named by the commit that carries its sign-off record. Its
layouts come from one clean build, `make signoff` on a fresh clone with an
empty build folder, of the build commit, and `signoff run --release` passed
on both levels from the release commit on that build.

| Release | Commit | Build commit | Sign-off runs | Record |
|---|---|---|---|---|
| 1.0 | `07c5cde` | `78f5b3e` | "tile signoff 3", "top signoff 3"; "tile release 1", "top release 1" | runs/azalea_cpr_closure_1.rst |
| 1.1 | `f81cee3` | `e4d14eb` | "tile signoff 6", "top signoff 6"; "tile release 2", "top release 2" | runs/azalea_cpr_release_1.rst |
| 1.2 first base, not signed off | `d4e7cb0` | `189976f` | "tile base 1", "top base 1" | runs/azalea_cpr_base_1.rst |
| 1.2 first build, not signed off | `39a5d74` | `8dbead0` | "tile signoff 7", "top signoff 7"; no release run | runs/azalea_cpr_release_2.rst |
| 1.2 base | `528c5b1` | `ee76313` | "tile base 2", "top base 2" | runs/azalea_cpr_base_2.rst |
| 1.2 | `e26393d` | `02fccc6` | "tile signoff 8", "top signoff 8"; "tile release 3", "top release 3" | runs/azalea_cpr_release_3.rst |
| 1.3, grade g1100 beside 1.2 | `ca5107e` | `8ab7a9e` | "tile g1100 signoff 1", "top g1100 signoff 1"; "tile g1100 release 1", "top g1100 release 1"; 1.0 GHz grade "tile signoff 10", "top signoff 10" | runs/azalea_cpr_release_4.rst |

Release 1.3 adds the speed grade g1100 at 1.1 GHz and keeps the 1.0 GHz
grade as release 1.2 built it, byte for byte. The grade has no RTL of its
own; its paths close by placement, sizing and SLVT, with flow settings of
its own (runs/azalea_cpr_g1100_closure_1.rst): the tile synthesized
against the 1.0 GHz constraints, the tile's pins placed from release 1.2's
LEF, a tile clock tree with the skew room that the tree builder asks for
(F-8: 182.5 ps of insertion against 197.2 ps), M3 taken as it is in the
top's global route, and the spine bands counted for the spares' reach.

Release 1.2 is a base with spare cells in both levels and a floor of setup
slack under the top's power recovery, signed off at its own commit
(`ee76313`), with one change of function made on it as a metal-only ECO: a
missing pilot now counts as one ambiguous step in the slip estimator. The
ECO rewires 16 of the top's spare cells on M1 to M3 and keeps every cell,
the clock tree, the fill and every mask from V3 up as the base has them.
The clean build of the release rebuilds the base from committed files and
holds it to the digests recorded for the base before it applies the ECO.
The first base and the first build of the release missed the slew limit on
one and two pins of the top; the second base closes the electrical limits
after its last route, and the patch takes its inputs in the polarity that
the base carries near it (see Status).

Release 1.1 kept the RTL, model, test cases, testbench and constraints of
1.0 and recovered what the 1.0 layout spent on hold: it repairs hold from the
global route on and pads only ends that miss the margin, stitches the scan
chains again in the order of the built clock tree, clocks the SRAMs and the
tile's input registers ahead of the tree, balances the top's routed tree in
the ECO stage and recovers power there after the setup repair. The trials
and causes are in runs/azalea_cpr_recovery_1.rst; the release build and its
figures by class in runs/azalea_cpr_release_1.rst, and the recorded figures
in runs/signoff.csv.

## Targets and results

Figures come from one clean build of `8ab7a9e` with both grades side by
side (runs "tile signoff 10" and "top signoff 10" for the 1.0 GHz grade,
which gave release 1.2's layouts and figures again, and "tile g1100
signoff 1" and "top g1100 signoff 1" for the grade), at the slow corner
(SS, 0.63 V, 100 C) unless marked. Each tile's flat timing through the
center comes from runs "top flat 1" and "top g1100 flat 1", the flat check
of the same layouts rebuilt from `26952e9`. Release 1.1's figures are in
runs/azalea_cpr_release_1.rst. "Sign-off" is the machine's `signoff`
command. The SRAM-bound figures rest on the SRAM's typical-only timing
view, and power and drop on the assumed power of each SRAM (2.5 mW in the
1.0 GHz grade, 2.75 mW in the grade g1100), so they are estimates.

| Target | Limit, 1.0 GHz; g1100 where it differs | Tile 1.2 | Top 1.2 | Tile g1100 | Top g1100 | Source |
|---|---|---|---|---|---|---|
| Clock period in func | 1.0 ns; 0.909 ns | 1.0 ns | 1.0 ns | 0.909 ns | 0.909 ns | locked limits |
| Setup slack at SS | 1.2: at least +20 ps at the top after the ECO (the base: +25 ps); g1100: at least +15 ps at both levels | +62.8 ps | +38.1 ps (base +38.1 ps) | +40.8 ps | +39.2 ps | sign-off, routed |
| Setup at SS, flow and flat | at least +15 ps at the top | +55.5 ps flow | +29.7 ps flow, +29.7 ps flat through the whole top | +34.7 ps flow | +30.1 ps flow, +30.1 ps flat through the whole top | flow's final report; own check |
| Hold slack at FF | 8 ps uncertainty | +7.2 ps | +4.9 ps | +8.3 ps | +7.3 ps | sign-off, routed |
| Power, workload at TT | 8.46 mW a tile, 157.0 mW at the top; 9.5 and 176.0 mW | 8.368 mW | 156.68 mW, tiles included | 9.150 mW | 171.16 mW, tiles included | sign-off goal (estimate) |
| Cell area | 9,750 um2 at the top; 2,780 a tile and 10,250 at the top | 2,643.0 um2 | 9,555.1 um2 | 2,661.1 um2 | 9,654.6 um2 | sign-off goal |
| Electrical limits | slew 320 ps, capacitance | met | met; the patch's inputs at most 214.0 ps | met | met | sign-off electrical |
| Delay cells (HB cells and hold buffers) | at most 230 a tile, 7,289 at the top | 176 | 4,529 | 189 | 3,292 | own check |
| Clock skew, own budget | 30 ps at SS and FF | 7.5 and 7.0 ps, input registers 24.4 to 29.0 ps ahead at SS by design | 21.6 and 22.3 ps | 14.1 and 9.2 ps, input registers 24.5 to 27.6 ps ahead at SS | 22.8 and 22.5 ps | own check |
| Clock insertion, own budget | 200 ps tile, 400 ps top; 190 ps tile (F-8) | 197.2 ps | 368.4 ps | 182.5 ps | 344.7 ps | own check |
| Flat timing through the center, each tile | met at SS and FF | | setup at least 211.9 ps at SS and 578.7 ps at FF, hold at least 50.6 ps at SS and 15.1 ps at FF | | setup at least 246.1 ps at SS and 508.3 ps at FF, hold at least 45.8 ps at SS and 15.4 ps at FF | own check; each tile at both corners in runs/azalea_cpr_release_4.rst, "Flat timing through the center, each tile" |
| Spare cells | within 25 um of every cell at the top, 15 um in the tile, about 1% | 202 (1.04%), 11.1 um | 1,040 (1.61%), 24.6 um; 16 used, 1,024 left | 202 (1.03%), 11.0 um | 1,214 (1.92%), 23.3 um | own check |
| Metal-only change | 1.2: no cell added, removed, moved or resized; masks from V3 up kept | | 0 cells added, removed, resized or moved; 33 nets rerouted; M1 (V1 landings only), V1, M2, V2 and M3 changed | | none (laid out from rtl/) | sign-off frozen |
| 1.0 GHz layouts kept | release 1.2's bases and final layouts, byte for byte | equal | equal | | | own digests |
| Outline and pins | release 1.2's, the grade's LEFs compared | | | 0 of 521 pins differ | 0 of 2,323 pins differ | own check (fails on a moved pin) |
| Equivalence | with rtl/ | proved | proved (sign-off equiv, rtl; final netlist proof) | proved | proved | sign-off equiv and rtl; own proof |
| Port budgets | eq 400, fs 450, fec 500 ps; APB 5 ns | met | met | met | met | sign-off sdc and slack |
| Throughput | 64 symbols per cycle | 64.0 | 64.0 | 64.0 | 64.0 | testbench, workload run |
| Latency, line rate | at most 24 cycles | 23 | 23 | 23 (20.9 ns) | 23 (20.9 ns) | testbench, line-rate run |
| Outline | 4,282 and 144,522 um2 | 63.936 x 66.960 um | 380.16 um box, 144,521.6 um2 | the same | the same | sign-off goals |
| SLVT share | at most 32% | 6.0% | 2.9% (5.1% in all) | 8.4% | 6.3% (7.8% in all) | own check |
| Static IR drop | 1.5% per level, 3% per rail | 0.20% | 0.80% (0.99% both levels) | 0.25% | 0.87% (1.12% both levels) | sign-off; own check for the sum |
| Spine global-route overflow | 0 | | 0 and 0 | | 0 and 0 | own check |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | sign-off (DRC on a fifth of the windows) |
| Cells | plan: 24,000 a tile, 18,000 at the top | 17,962 synthesized, 19,361 placed with 202 spares | 45,058 synthesized (base), 64,529 placed with 1,040 spares | 17,962 synthesized, 19,620 placed with 202 spares | 45,168 synthesized, 63,257 placed with 1,214 spares | sign-off size and placement |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 97.7% | 100%, 100% | 100%, 97.7% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 30 of 30 | 30 of 30, 20 of 20 | 30 of 30 | 30 of 30, 20 of 20 | sign-off mutants |

The unwrapped phase carry closes in one cycle by construction (a 2-bit select
and add at R14) and meets timing with the rest of the top. The sign-off's own
`clock_skew_ns` counts every register, the early ones too: 31.3 ps in the
tile, with its input registers 30 ps ahead by design, and 28.7 ps at the
top.

## Status

Release 1.3 is signed off at both grades' levels. One fresh clone of
`8ab7a9e` with one empty build folder built both grades side by side
(`THREADS=4 SIGNOFF_CORES=8`). The 1.0 GHz grade's `make signoff` passed all
19 steps in 8,056 s, its routed bases and final layouts equal to release
1.2's digests, with SIGNOFF PASS for `cpr_tile` (28 checks) and
`azalea_cpr` (32), record checks included. The grade's `make GRADE=g1100
signoff --record` signed both levels off, SIGNOFF PASS for
`cpr_tile_g1100` (27 checks) and `azalea_cpr_g1100` (30): setup at SS
+40.8 and +39.2 ps, hold at FF +8.3 and +7.3 ps, power 9.150 and
171.16 mW, cell area 2,661.1 and 9,654.6 um2. 17 of its 18 steps passed the
first time. `final-checks` failed on the IR-drop share check, which matched
the reports to the 1.0 GHz level names; with the grade's names (`29b0e3f`)
it passed all seven checks on the same build. `signoff run --release` then passed at both
grade levels from the release commit `ca5107e` on that build, each with its
own output folder ("tile g1100 release 1", SIGNOFF PASS `cpr_tile_g1100`
with 28 checks in 1,685 s at 4 cores; "top g1100 release 1", SIGNOFF PASS
`azalea_cpr_g1100` with 31 checks in 4,200 s at 10 cores; the record
checks included).

Open, weak or unchecked in 1.3:

* The grade's top spares are 1.92% of its cells, more than the 1.2 top's
  1.61% and close to the check's 2%, because the spine bands now count for
  the reach on a 3 um grid.
* The tile's tree settings were chosen on one placement each. The leaf
  size still moves the insertion by a few picoseconds from one placement to
  the next, so a later placement change must be held to the 190 ps again.
* On the grade a reload of the thresholds that a write has delayed can land
  after the core's start, by E + 75, with the value that the write's own
  load has already brought.
* The spare flip-flops stay on clock leaves and off the scan chains in both
  grades, so a spare flip-flop that a later change uses is an unscanned
  register (integration notes, "Spare cells and metal-only changes").
* As in 1.2, the DRC reads a fifth of the die's windows in each draw,
  SRAM-bound figures are estimates on the SRAM's typical-only view, and no
  design above has placed either grade's LEF.

Release 1.2 is signed off. Its base was built clean at its own commit
`ee76313` ("tile base 2", "top base 2", 5,436 s, 15 of 15 steps): SIGNOFF
PASS for `cpr_tile` (27 checks) and for `azalea_cpr` (29 checks). The
release's clean build of `02fccc6` ("tile signoff 8", "top signoff 8",
5,681 s, 18 of 18 steps) rebuilt that base equal to the recorded digests,
applied the metal-only ECO and signed both levels off: SIGNOFF PASS for
`cpr_tile` (27 checks, the base's tile) and for the patched `azalea_cpr`
(31 checks: the frozen table against the base, with no cell added,
removed, resized or moved, 33 nets rerouted and every mask from V3 up held;
the equivalence with rtl/ and the four faults of the change; setup at SS of
+38.1 ps, hold met, power 156.68 mW). The project's steps on the patched top
passed too: the proof of both final netlists, the scan shift, the four-state
runs of the RTL and of the final netlists, every check of `make checks`, and
the hand-off set with its read-back. `signoff run --release` then passed at
both levels from the release commit `e26393d` on that build ("tile release
3", SIGNOFF PASS `cpr_tile` with 28 checks in 1,183 s; "top release 3",
SIGNOFF PASS `azalea_cpr` with 32 checks in 3,381 s; the record check
included; runs/azalea_cpr_release_3.rst). On a replaced machine, the same
`make signoff` from a fresh clone of `073fdd8` (documents only beyond
`e26393d`, no `--record`; "tile signoff 9", "top signoff 9", 6,319 s, 18 of
18 steps) rebuilt both bases equal to their digests and gave every recorded
figure again, and `signoff run --release` passed at both levels on that
build ("tile release 4", "top release 4").

The first base (`189976f`, "top base 1") missed the slew limit on one pin, a
net from a tile's `cost_out` pin across the top that repair_design leaves as
it is; the second base closes the electrical limits after its last detailed
route with one buffer at that tile pin. The first release build (`8dbead0`,
"top signoff 7") also missed it on a patch input joined to the valid
pilot's inverse 210 um away; the patch now takes the true polarity, which
the base carries to the slip estimator, and the final stage stops on any
pin over a limit. The hand-off read-back's early clock line, which both
failed, left out the tiles' earliest registers, which the top's timing model
counts: with them it reads +3.4 ps at SS and +1.7 ps at FF against our 5 ps.

Open, weak or unchecked in 1.2:

* The top's hold at FF is +4.9 ps in sign-off (1.1: +7.4 ps), the
  tile's +7.2 ps (1.1: +8.3 ps), and flat timing through the center keeps
  15.1 ps of hold at FF.
* The tile's clock insertion is 197.2 ps against our 200 ps; release 1.1
  had 175.4 ps. Release 1.3 found the cause: the tree builder's topology
  swings with the small register moves that the spares' legalization made,
  and its skew limit was all kept back as margin for the input registers'
  lead (runs/azalea_cpr_g1100_closure_1.rst). The 1.0 GHz grade keeps its
  layout, so the fix is the grade's alone.
* The top's spares are 1.61% of its cells, above the 1% first planned,
  since every cluster carries an AND2 and an XOR2 for patches like 1.2's.
  The farthest cell lies 24.6 um from a spare, under the 25 um limit by
  0.4 um.
* The closing round's one buffer stands 21.1 um from the tile pin that it
  serves, since the channel had no free site nearer; the net passes.
* The tile carries no frozen table: the sign-off refuses a start equal to
  the final layout. The base digest holds it byte for byte instead.
* The DRC reads a fifth of the die's windows in each draw; SRAM-bound
  timing, power and drop are estimates on the SRAM's typical-only view; no
  design above has placed the LEF.

## Release 1.1

Release 1.1 is signed off. `make signoff`, run once from a fresh clone of
commit `e4d14eb` with an empty build folder (`THREADS=4 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`, 5,307 s), passed all 13 steps: SIGNOFF PASS for
`cpr_tile` (27 checks) and for `azalea_cpr` (29 checks), and
`signoff run --release` then passed at both levels from the release commit
`f81cee3` (runs "tile release 2" and "top release 2").

What 1.1 changed, by the class of hold path that the 1.0 top spent its delay
cells on (runs/azalea_cpr_recovery_1.rst gives the trials and figures):

* Hold repair. The repair kept slack in hand at ends that already met its
  10 ps margin, which doubled the cells, and the tree stage repaired hold on
  clock estimates that the routed trunks moved by some 16 ps. Hold is now
  repaired from the global route on, and only at ends that miss the margin.
* Scan links, 5,585 cells to 13. The chains are stitched again once the
  tree is built, in its order, so that neighbours share a leaf buffer.
* SRAM inputs. Each SRAM's clock buffer is fed a level above the delay
  line's leaves, so the SRAMs see the clock ahead of their feeders.
* Input ports. The tile's input registers are built 30 ps ahead of its tree
  (the tile's delay cells fell from 461 to 171). The top's stay at the mean,
  because each feeds the next register directly and trials with leads of 6
  to 30 ps moved the hold cells onto those paths and made the tree later.
* The top's routed tree is balanced in the ECO stage, which took its skew
  from 39.2 ps to 28.3 ps at SS once the tile's views had changed.
* Power. After its setup repair the top's ECO stage gives back slack that
  earlier repairs bought with larger cells, before it repairs hold: power
  156.47 mW and 9,431.6 um2 of cell area against 157.01 mW and 9,573.3 um2
  in the clean build of `6248008`, whose layout is the same up to that step,
  for setup slack at SS of +8.3 ps against +60.1 ps.

The sign-off's comparison with the RTL leaves some compare points to 20,000
random cycles rather than a proof: 933 of 6,655 in the tile (the registers of
the derotators' products, `g_lane[*].u_derotator.u` and `.v`, and of the cost
search's rotations and sums in `u_bps_cost_*`) and 992 of 46,740 at the top (the
phase network's window sums, `u_phase_network.window_sum`, the pilot check's
derotators and one bit of `u_phase_network.ambiguous_steps`), in the clean
build of `e4d14eb` as in that of `6248008`. The equivalence checker proves
them. `make final-equiv`, a step of `make signoff`, proves each level's final netlist, after routing and
the top's ECO, equal to its RTL, and CI proves the placed netlists in the same
way. Both compare every output and, at the top, every input pin of the tiles
and SRAMs, with the registers free, so these registers are proved through
everything they drive. In the clean build of `e4d14eb` both final proofs
passed (12 and 18 s), and on the build of `78f5b3e` one changed gate in a
derotator product or a window sum failed them (runs/final_equiv_1.rst).

## Hand-off set

`make handoff` gathers the top's views into `build/handoff/`, with
a manifest of the commit, each file's checksum, corner, mode and source, and
`make handoff-check` reads them back as the level above would
(runs/handoff_readback_1.rst). `make signoff` runs both at its end. The set
holds:

| View | File |
|---|---|
| GDS, tiles merged, SRAMs as empty cells | `azalea_cpr.gds` |
| LEF of the L | `azalea_cpr.lef` |
| Liberty at SS, TT and FF | `azalea_cpr_ss.lib`, `azalea_cpr_tt.lib`, `azalea_cpr_ff.lib` |
| Netlists of the top and the tile | `azalea_cpr.v`, `cpr_tile.v` |
| Parasitics of the top and the tile | `azalea_cpr.spef`, `cpr_tile.spef` |
| Constraints of each mode, with the port budgets | `azalea_cpr.func.sdc`, `azalea_cpr.shift.sdc` |

The kit ships no layout of the SRAM, so the GDS holds each of the eight as an
empty `fakeram7_64x256` cell, and the integrator must merge a layout that
matches its LEF in their place. doc/integration.rst gives the placement,
supply, clock, reset, scan and timing rules for the DSP.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sim/` holds the SRAM's simulation model |
| `tb/` | The self-checking top-level testbench, the scan shift and four-state benches |
| `model/` | The bit-exact reference model, the transmitter-side encoder and the case generator |
| `tests/cases/` | Generated test cases (stimulus and expected outputs) |
| `constraints/` | SDC for each level and mode |
| `flow/` | Layout scripts, one per stage, for the tile and the top |
| `scripts/` | The project's own checks and pictures |
| `signoff/` | Sign-off configurations and the locked limits, with the pending list while an item is open |
| `doc/` | The specification, the interface, the design review and the integration notes |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs six lanes side by side, three for each grade, at 20 threads
in all on the machine's 15 cores:

* the top's testbench with coverage and mutants (5 cores),
* the tile's testbench with coverage and mutants (2 cores), with the model's
  self-check and the four-state simulation in the 1.0 GHz grade's lane,
* the layout (3 threads): the tile through placement, then the top through
  placement, each level with its equivalence proof of the placed netlist
  against the RTL, its floorplan and scan check, its early sign-off and its
  scan shift simulation.

The 1.1 GHz grade's lanes run the same steps with `GRADE=g1100`, in
`build/g1100/`, at 0.909 ns.

The tile is not routed in CI. The top is placed against views written from
the placed tile (`4_place_abstract.*`), since the tile's pins are fixed at
the floorplan and its LEF comes out the same as the routed one. Those views
have an ideal clock and estimated wires, so the top's slack at placement in
CI is an estimate. `make signoff` and every target outside CI use the routed
tile's views.
In the top's proof the tiles and SRAMs are boxes compared at their pins.
Each step prints its wall time and keeps its log in `build/ci/`.

A clean clone of commit `8efcec3` with an empty HOME passed CI in 12.6
minutes (753 s), against 30.3 minutes when the steps ran one after another,
one of commit `78f5b3e` in 8.7 minutes (521 s), one of `6248008` in 9.9
minutes (595 s, 15 of 15 steps, beside a layout run), one of `e4d14eb`
in 11.4 minutes (685 s, 15 of 15 steps, beside the clean build of release
1.1), one of `1cac41b` in 8.0 minutes (479 s, 15 of 15 steps), one of `8dbead0`
in 10.5 minutes (630 s, 15 of 15 steps, beside the clean builds of 1.2),
one of `e4cc771` in 9.8 minutes (589 s, 15 of 15 steps), and one of `02fccc6`
in 11.2 minutes (672 s, 15 of 15 steps, beside the clean builds of the
second 1.2 base and release), and one of `073fdd8` in 8.6 minutes (515 s,
15 of 15 steps, beside the rebuild of release 1.2 on a replaced machine). The top's function run
sets that time, with the layout lane close behind. With the grade's three
lanes, a clone of `af587f9` ran all 28 steps in 15.5 minutes (932 s, beside
a layout run of four threads; its one failure, the grade's starting
utilization, is mended since), and a clone of `ca5107e` passed 28 of 28 in
37.7 minutes (2,261 s) at a lower priority beside the grade's release
sign-off runs. Other work loaded the machine during these runs, so they are
upper figures. runs/ci_1.rst gives
the time of each step.

`make tile-gds` and `make top-gds` build a level to GDS, `make tile-signoff`
and `make top-signoff` run the full sign-off (the tile's first, since the
top takes the tiles' power from it), and `make checks CHECK_STAGE=7_final`
runs the project's own checks on the routed levels. One of them, `make
check-spares`, gives each level's spare cells (mix, clusters, area, share of
the cells and the farthest cell from a spare). `make check-spares-bad` shows
it failing on a DEF without one cluster, and `make spare-power` prices the
spares by the sign-off's power of each instance. `make final-equiv` proves
both levels' final netlists equal to their RTL, and `make final-equiv-bad`
shows that proof failing on a copy with one gate changed. The top's layout is
built from the base's copy of the slip estimator (`eco/base/`), finished as
`7_base`, and the metal-only ECO (`flow/top/metal_eco*.tcl` with the patch in
`eco/slip_estimator_patch.tcl`) turns it into `7_final`; `make base-digest`
holds both levels' routed bases to the digests in `eco/base.sha256`, and
`make base-digest-bad` shows that failing on a copy with one cell moved.
`make signoff` does all of that in order but the failing copy of the proof,
with the scan shift and four-state simulations of the final netlists (`make
final-scan`, `make final-four-state`), the spares' pricing, the spare check
seen failing, and the hand-off set with its read-back,
which `make handoff-check-bad` then shows failing on a pin moved into the
notch and on a clock check report whose earliest sinks all come 20 ps late;
it prints each step's wall time. `SIGNOFF_CORES` sets the sign-off's cores and
`SIGNOFF_FLAGS` passes `--record` or `--release` (not both: a release
compares its figures with the record). `make tile-route-image`, `top-route-image` and
`top-spine-image` draw the pictures in runs/.
Every stage reruns only when the content of its inputs has changed.

The repository builds two speed grades. Every target above builds the
1.0 GHz grade in `build/`, and `make GRADE=g1100 <target>` builds the 1.1 GHz
grade in `build/g1100/` from its own design files (`designs/*_g1100.json`),
functional constraints, flow settings (`flow/tile/g1100.tcl` and
`flow/top/g1100.tcl`, read after each level's own) and sign-off
configurations (`signoff/*_g1100.toml`, levels `cpr_tile_g1100` and
`azalea_cpr_g1100`). The grades' design files list the same RTL.
`make signoff` builds and signs off the 1.0 GHz grade as before, and also
holds its final routed layouts to release 1.2's in `eco/final.sha256`
(`make final-digest`). `make GRADE=g1100 signoff` does the same for the
grade, which has no metal-only ECO, and holds both levels' LEFs to release
1.2's outline and pins instead (`make lef-compare`, which
`make lef-compare-bad` shows failing on a moved `fec_valid`). The grade's
hand-off set goes to `build/g1100/handoff` under the same file names. CI runs
the grade's function and layout lanes beside the 1.0 GHz grade's.

The project needs the machine's sign-off command, `signoff`, and the tools
that tools/README.rst lists with their versions. The ASAP7 platform is read
where it is installed (`$FLOW_HOME/platforms/asap7`), and none of its files
is copied here.
