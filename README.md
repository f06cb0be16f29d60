# Azalea-CPR

Azalea-CPR is the carrier phase recovery of one polarization of a 400ZR
coherent DSP. Every 1.0 GHz cycle it takes 64 equalized 16QAM symbols, finds
the phase by blind phase search over 20 test phases in eight lane groups,
resolves the quadrant with pilots, derotates the raw symbols that an SRAM
delay line held meanwhile, and hands the FEC the derotated symbols, their
decoded quadrants and a slip likelihood. It is hardened on ASAP7 as an
L-shaped macro: eight identical tiles (`cpr_tile`) under a top (`azalea_cpr`)
with eight SRAMs, in a 380.16 um box whose north-east quarter is left to the
frame synchronizer.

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

Release 1.1 keeps the RTL, model, test cases, testbench and constraints of
1.0 and recovers what the 1.0 layout spent on hold: it repairs hold from the
global route on and pads only ends that miss the margin, stitches the scan
chains again in the order of the built clock tree, clocks the SRAMs and the
tile's input registers ahead of the tree, balances the top's routed tree in
the ECO stage and recovers power there after the setup repair. The trials
and causes are in runs/azalea_cpr_recovery_1.rst; the release build and its
figures by class in runs/azalea_cpr_release_1.rst, and the recorded figures
in runs/signoff.csv.

## Targets and results

Figures come from the clean build of release 1.1 (`e4d14eb`, runs "tile
signoff 6" and "top signoff 6") at the slow corner (SS,
0.63 V, 100 C) unless marked, with release 1.0's beside them. "Sign-off" is
the machine's `signoff` command. The SRAM-bound figures rest on the SRAM's
typical-only timing view, and power and drop on the assumed 2.5 mW of each
SRAM, so they are estimates.

| Target | Limit | Tile 1.1 | Top 1.1 | 1.0, tile and top | Source |
|---|---|---|---|---|---|
| Delay cells (HB cells and hold buffers) | at most 230 a tile, 7,289 at the top | 171 | 3,994 | 461; 14,579 | own check, `make delay-cells` |
| Top cell area | at most 9,750 um2 | 2,621.8 um2 | 9,431.6 um2 | 2,646.5; 10,133.6 um2 | sign-off goal |
| Power, workload at TT | at most 8.46 mW a tile, 156.5 mW at the top | 8.375 mW | 156.47 mW, tiles included | 8.463; 158.28 mW | sign-off goal (estimate) |
| Clock skew, own budget | 30 ps at SS and FF | 5.7 and 5.9 ps, input registers 23.7 to 28.9 ps ahead at SS and 13.0 to 18.1 ps at FF by design | 28.3 and 28.6 ps (tiles' spread 25.2 and 22.0 ps); SRAMs 20.7 to 43.8 ps ahead at SS and 2.8 to 24.3 ps at FF by design | 5.8 and 4.9; 24.4 and 29.3 ps | own check |
| Clock insertion, own budget | 200 ps tile, 400 ps top | 175.4 ps | 348.9 ps | 166.2; 341.0 ps | own check |
| Clock, setup slack | 1.0 GHz, 30 ps uncertainty, 5% OCV | +89.7 ps | +8.3 ps | +63.5; +78.8 ps | sign-off, routed |
| Hold slack at FF | 8 ps uncertainty | +8.3 ps | +7.4 ps | +9.6; +11.8 ps | sign-off, routed |
| Flat timing through the center, each tile | met at SS and FF | | setup at least 260.7 ps at SS and 585.4 ps at FF, hold at least 47.3 ps at SS and 16.1 ps at FF | setup 303.1 and 611.0, hold 64.4 and 26.2 ps | own check |
| Port budgets | eq 400, fs 450, fec 500 ps; APB 5 ns | met | met | met | sign-off sdc and slack |
| Throughput | 64 symbols per cycle | 64.0 | 64.0 | 64.0 | testbench, workload run |
| Latency, line rate | at most 24 cycles | 23 | 23 | 23 | testbench, line-rate run |
| Outline | 4,282 and 144,522 um2 | 63.936 x 66.960 um, 4,281.2 um2 | 380.16 um box, 144,521.6 um2 | the same | sign-off goals |
| Tile starting utilization | 58% | 58.7% | | 58.7% | own floorplan check in CI |
| Channels between tiles | at most 12 um | | 10.34 to 10.80 um | the same | own floorplan check in CI |
| SLVT share | at most 32% | 7.2% | 2.1% (5.7% in all) | 11.0%; 2.2% (8.3%) | own check |
| Static IR drop | 1.5% per level, 3% per rail | 0.20% | 0.80% (0.99% both levels) | 0.22%; 0.80% (1.02%) | sign-off; own check for the sum |
| Spine global-route overflow | 0 | | 0 and 0 | 0 and 0 | own check on the top's global route |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 | 0 and 0 | sign-off (DRC on a fifth of the windows) |
| Cells | plan: 24,000 a tile and 18,000 at the top, about 210,000; at 20 phases the plan's size section gives 17,962 and 44,935 | 17,962 synthesized, 19,170 placed and routed | 45,001 synthesized, 62,934 placed and routed | 19,472; 72,097 placed and routed | sign-off size and placement |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 97.0% | the same | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 30 of 30; control not drawn | 30 of 30, 20 of 20 | the same | sign-off mutants |

The unwrapped phase carry closes in one cycle by construction (a 2-bit select
and add at R14) and meets timing with the rest of the top. The sign-off's own
`clock_skew_ns` counts every register, the early ones too: 31.3 ps in the
tile, with its input registers 30 ps ahead by design, and 28.7 ps at the
top.

## Status

Release 1.1 is signed off. `make signoff`, run once from a fresh clone of
commit `e4d14eb` with an empty build folder (`THREADS=4 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`, 5,307 s), passed all 13 steps: SIGNOFF PASS for
`cpr_tile` (27 checks) and for `azalea_cpr` (29 checks), among them setup and
hold in both modes at SS and FF, DRC, LVS, drop and the goals of cell area
(9,431.6 against 9,750 um2) and power (156.47 against 156.5 mW at the top,
8.375 against 8.46 mW in the tile). The project's own steps passed too: the
scan shift through all 17 chains and both tile chains of the final netlists,
the four-state simulation, the proofs of both final netlists, every check of
`make checks` (delay cells, clock budgets, flat timing, SLVT share, the drop
of both levels and the spine's overflow), the hand-off set and its
read-back, and the read-back seen failing on two bad inputs.
`signoff run --release` then passed at both levels from the release commit
`f81cee3`, which carries that run's record, on the same build (SIGNOFF PASS
`cpr_tile`, 28 checks, and `azalea_cpr`, 30 checks, every recorded figure
matched; runs "tile release 2" and "top release 2").

The read-back of the first clean build of 1.1 failed its clock insertion
line at SS. That line held the midway of the model's clock insertion to the
routed registers' mean, but the model's span runs from the SRAM clock pins,
clocked ahead on purpose, to the tiles' latest registers. The read-back now
holds the model's early end to the routed earliest sink (-2.1 ps at SS,
-3.8 ps at FF, limit 5 ps) and times every port budget from both the
model's midway and the registers' mean, which lies 6.7 ps above the midway
at SS and 2.4 ps at FF; all pass (runs/azalea_cpr_release_1.rst).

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

Open, weak or unchecked in 1.1:

* The power recovery spent most of the top's setup margin: +8.3 ps at SS by
  the sign-off (1.0: +78.8 ps), +0.03 ps by the flow's own extraction, and
  our flat timing of the whole top reads 0.0 ps at SS (it passes at zero).
  The power goal is met by 0.03 mW.
* The top's clock skew keeps 1.4 ps of our own 30 ps budget at FF (28.6 ps).
* The tile's hold slack at FF is +8.3 ps against +9.6 ps in 1.0, and flat
  timing through the center keeps 16.1 ps of hold at FF against 26.2 ps.
* The top's input ports keep 2,244 delay cells: their registers stay at the
  mean arrival, since a lead there moved the hold cells onto the next path.
* The DRC reads a fifth of the die's windows in each draw; SRAM-bound
  timing, power and drop are estimates on the SRAM's typical-only view; no
  design above has placed the LEF.
* The top's global route is at full capacity in one gcell under tile 1's
  south-west corner, and three trial builds of 1.1 stopped on one gcell edge
  over, which we did not locate.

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
needs. It runs three lanes side by side, at 12 threads in all:

* the top's testbench with coverage and mutants (6 cores),
* the tile's testbench with coverage and mutants, the model's self-check and
  the four-state simulation (2 cores),
* the layout (4 threads): the tile through placement, then the top through
  placement, each level with its equivalence proof of the placed netlist
  against the RTL, its floorplan and scan check, its early sign-off and its
  scan shift simulation.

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
1.1), and one of `1cac41b` in 8.0 minutes (479 s, 15 of 15 steps). The top's function run
sets that time, with the layout lane close behind. Other work loaded the
machine during these runs, so they are upper figures. runs/ci_1.rst gives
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
shows that proof failing on a copy with one gate changed. `make signoff` does
all of that in order but the failing copy, with the scan shift and four-state
simulations of the final netlists, the spares' pricing, the spare check
seen failing, and the hand-off set with its read-back,
which `make handoff-check-bad` then shows failing on a pin moved into the
notch and on an SRAM clock 10 ps late; it prints each step's wall time. `SIGNOFF_CORES` sets the sign-off's cores and
`SIGNOFF_FLAGS` passes `--record` or `--release` (not both: a release
compares its figures with the record). `make tile-route-image`, `top-route-image` and
`top-spine-image` draw the pictures in runs/.
Every stage reruns only when the content of its inputs has changed.

The project needs the machine's sign-off command, `signoff`, and the tools
that tools/README.rst lists with their versions. The ASAP7 platform is read
where it is installed (`$FLOW_HOME/platforms/asap7`), and none of its files
is copied here.
