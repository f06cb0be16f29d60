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

Release 1.0 is commit `07c5cde` (tag `v1.0`). Its layouts come from one
clean build of commit `78f5b3e`, which `make signoff` took from an empty
build folder to SIGNOFF PASS at both levels (runs "tile signoff 3" and "top
signoff 3", runs/azalea_cpr_closure_1.rst). The release commit adds only that
run's record, and `signoff run --release` passed on both levels from it
(runs "tile release 1" and "top release 1").

## Targets and results

Figures come from that clean build at the slow corner (SS, 0.63 V, 100 C)
unless marked. "Sign-off" is the machine's `signoff` command. The
SRAM-bound figures rest on the SRAM's typical-only timing view, and power
and drop on the assumed 2.5 mW of each SRAM, so they are estimates.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Clock, setup slack | 1.0 GHz, 30 ps uncertainty, 5% OCV | +63.5 ps | +78.8 ps | sign-off, routed |
| Hold slack at FF | 8 ps uncertainty | +9.6 ps | +11.8 ps | sign-off, routed |
| Flat timing through the center, each tile | met at SS and FF | | setup at least 303.1 ps at SS and 611.0 ps at FF, hold at least 64.4 ps at SS and 26.2 ps at FF | own check, runs/azalea_cpr_closure_1.rst |
| Port budgets | eq 400, fs 450, fec 500 ps; APB 5 ns | met | met | sign-off sdc and slack |
| Throughput | 64 symbols per cycle | 64.0 | 64.0 | testbench, workload run |
| Latency, line rate | at most 24 cycles | 23 | 23 | testbench, line-rate run |
| Outline | 4,282 and 144,522 um2 | 63.936 x 66.960 um, 4,281.2 um2 | 380.16 um box, 144,521.6 um2 | sign-off goals |
| Tile starting utilization | 58% | 58.7% | | own floorplan check, CI of `78f5b3e` |
| Channels between tiles | at most 12 um | | 10.34 to 10.80 um | own floorplan check, CI of `78f5b3e` |
| SLVT share | at most 32% | 11.0% | 2.2% (8.3% in all) | own check |
| Static IR drop | 1.5% per level, 3% per rail | 0.22% | 0.80% (1.02% both levels) | sign-off; own check for the sum |
| Clock insertion, own budget | 200 ps tile, 400 ps top | 166.2 ps | 341.0 ps | own check |
| Clock skew, own budget | 30 ps | 5.8 ps | 24.4 ps at SS, 29.3 ps at FF (tiles' spread 20.6 ps) | own check |
| Spine global-route overflow | 0 | | 0 and 0 | own check on the top's global route |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 | sign-off (DRC on a fifth of the windows) |
| Cells | plan: 24,000 a tile and 18,000 at the top, about 210,000; at 20 phases the plan's size section gives 17,962 and 44,935, 188,631 in all | 17,962 synthesized, 19,472 placed and routed | 44,935 synthesized, 72,097 placed and routed | sign-off size and placement |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 97.0% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 30 of 30; control not drawn | 30 of 30, 20 of 20 | sign-off mutants |
| Power, workload at TT | | 8.46 mW | 158.3 mW, tiles included | sign-off power (estimate) |

The unwrapped phase carry closes in one cycle by construction (a 2-bit select
and add at R14) and meets timing with the rest of the top. The tile's mutants
hold no control draw, since the tile has no control logic beyond the first
draw once its reset was removed.

## Status

Both levels are signed off from one clean build. `make signoff`, run once
from a fresh clone of commit `78f5b3e` with an empty build folder, gave
SIGNOFF PASS for `cpr_tile` (27 checks) and `azalea_cpr` (29 checks), in both
modes at SS and FF, and every one of the project's own checks passed: scan
shift through all 17 chains and both tile chains of the final netlists, the
four-state simulation, flat timing, the clock budgets, the SLVT share, the
spine's overflow, the drop of both levels together, and the read-back of the
hand-off set. It took 74 minutes (runs/azalea_cpr_closure_1.rst). Nothing is
pending. `signoff run --release` then gave SIGNOFF PASS on both levels from the
release commit `07c5cde`, on the same build (`cpr_tile` 28 checks, `azalea_cpr`
30, each with its figures matching the record).

The sign-off's comparison with the RTL leaves some compare points to 20,000
random cycles rather than a proof: 943 of 6,655 in the tile (the registers of
the derotators' products, `g_lane[*].u_derotator.u` and `.v`, and of the cost
search's rotations and sums in `u_bps_cost_*`) and 1,002 of 46,740 at the top
(the phase network's window sums, `u_phase_network.window_sum`, the pilot
check's derotators and one bit of `u_phase_network.ambiguous_steps`). The
equivalence checker proves them. `make final-equiv`, a step of `make signoff`,
proves each level's final netlist, after routing and the top's ECO, equal to
its RTL, and CI proves the placed netlists in the same way. Both compare every
output and, at the top, every input pin of the tiles and SRAMs, with the
registers free, so these registers are proved through everything they drive.
On the clean build of `78f5b3e` both final proofs passed, in 15 and 26 s, and
one changed gate in a derotator product or a window sum failed them
(runs/final_equiv_1.rst). That step was run on its own, not yet inside a full
`make signoff`.

Since the earlier sign-off at `721b6c1`, the top's M9 straps are taken from
the tiles' places, so that every tile gets four whole straps of each rail;
the worst drop fell from 1.30% to 0.80%, and every tile now lies within 1.1 mV
of the others. The reset of the tile, the feeder and the pilot check, which
reached no register with a reset value, was removed (design review DR-17). The fast and
typical timing models of the top now carry the tiles' views of their own
corner, the LEF leaves Pad free above the M9 pins and allows mirrored
placement, and the GDS draws the outline as the L.

Still open or unchecked: the DRC reads a fifth of the die's windows in each
draw (two further draws found nothing beyond the stock rules either, and the
three together read 513 of the 1,521 windows, runs/drc_draws_1.rst); SRAM-bound timing, power and drop are estimates on the
SRAM's typical-only view; no design above has placed the LEF; the top's
clock skew at FF keeps 0.7 ps of our own 30 ps budget; and the SRAMs' clock
could be placed earlier in the tree to save about 470 hold cells, which was
tried once and not taken (runs/azalea_cpr_closure_1.rst).

## Hand-off set

`make handoff` gathers the signed-off top's views into `build/handoff/`, with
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
| `signoff/` | Sign-off configurations and the locked limits (no item is pending) |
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
and one of commit `78f5b3e` in 8.7 minutes (521 s). The top's function run
sets that time, with the layout lane close behind. Other work loaded the
machine during these runs, so they are upper figures. runs/ci_1.rst gives
the time of each step.

`make tile-gds` and `make top-gds` build a level to GDS, `make tile-signoff`
and `make top-signoff` run the full sign-off (the tile's first, since the
top takes the tiles' power from it), and `make checks CHECK_STAGE=7_final`
runs the project's own checks on the routed levels. `make final-equiv` proves
both levels' final netlists equal to their RTL, and `make final-equiv-bad`
shows that proof failing on a copy with one gate changed. `make signoff` does
all of that in order but the failing copy, with the scan shift and four-state
simulations of the final netlists and the hand-off set with its read-back; it
prints each step's wall time. `SIGNOFF_CORES` sets the sign-off's cores and
`SIGNOFF_FLAGS` passes `--record` or `--release` (not both: a release
compares its figures with the record). `make tile-route-image`, `top-route-image` and
`top-spine-image` draw the pictures in runs/.
Every stage reruns only when the content of its inputs has changed.

The project needs the machine's sign-off command, `signoff`, and the tools
that tools/README.rst lists with their versions. The ASAP7 platform is read
where it is installed (`$FLOW_HOME/platforms/asap7`), and none of its files
is copied here.
