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

## Targets and results

Figures come from the runs that runs/README.rst lists, on the layouts built
from commit `721b6c1` (the tile's sign-off figures equal those at `d0a9203`), at the
slow corner (SS, 0.63 V, 100 C) unless marked. "Sign-off" is the machine's
`signoff` command; the SRAM-bound figures rest on the SRAM's typical-only
timing view and are estimates.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Clock, setup slack | 1.0 GHz, 30 ps uncertainty, 5% OCV | +40.8 ps | +81.7 ps | sign-off, routed |
| Hold slack at FF | 8 ps uncertainty | +10.0 ps | +13.1 ps | sign-off, routed |
| Flat timing through the center, each tile | setup and hold met at SS and FF | | setup at least 300.3 ps, hold at least 28.1 ps | own check, runs/azalea_cpr_route_2.rst |
| Port budgets | eq 400, fs 450, fec 500 ps; APB 5 ns | met | met | sign-off sdc and slack |
| Throughput | 64 symbols per cycle | 64.0 | 64.0 | testbench, workload run |
| Latency, line rate | at most 24 cycles | 23 | 23 | testbench, line-rate run |
| Tile starting utilization | 58% | 58.3% | | tile place 2 |
| Channels between tiles | at most 12 um | | 10.34 and 10.80 um | top floorplan check |
| SLVT share | at most 32% | 10.9% | 2.7% (8.2% in all) | own check |
| Static IR drop | 1.5% per level, 3% per rail | 0.25% | 1.16% VDD, 1.30% VSS (1.56% both levels) | sign-off |
| Clock insertion, own budget | 200 ps tile, 400 ps top | 173 ps | 337 ps | own check |
| Clock skew, own budget | 30 ps | 8.7 ps | 24.5 ps (tiles' spread 26.8 ps) | own check |
| Spine global-route overflow | 0 | | 0 and 0 | own check on the top's global route |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 | sign-off |
| Cells after synthesis | about 24,000 and 18,000 | 17,745 | 45,176 | sign-off size |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 97.0% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 14 of 17 | passes | sign-off mutants |

The unwrapped phase carry closes in one cycle by construction (a 2-bit select
and add at R14) and meets timing with the rest of the top.

## Status

Both levels are signed off. `signoff run` gave SIGNOFF PASS with every
check passing on the tile (run "tile signoff 2") and on the top (run "top
signoff 2", runs/azalea_cpr_route_2.rst), in both modes at SS and FF. The
project's own checks pass on the same build: scan shift through every chain
of the final netlists, the four-state simulation, flat timing, the clock
budgets, the SLVT share, the spine's overflow and the drop of both levels
together. Nothing is pending. The restart run was added to the testbench
after that sign-off, for DR-13 to DR-15 of the design review, and passed the
sign-off's bench check at both levels with the RTL unchanged
(runs/restart_1.rst).

The tile's sign-off figures equal those of its first run at `d0a9203`. At
the top, the worst static drop came down from 4.95%, counted without the
tiles' load, to 1.30% with it, once a mesh strap of each rail lay in every
gap between macro rows. The clock tree came down from 468 to 337 ps by
starting the advance gates at the root and giving each tile a chain of its
own (runs/azalea_cpr_route_2.rst). Every tile's paths through the center
keep at least 300.3 ps of setup and 28.1 ps of hold in flat timing. The top's
hand-off views (LEF of the L with the notch free, SS and FF Liberty, netlist,
SPEF and SDC) are built by `make top-views`; no design above has read them
yet. The DRC reads a fifth of the die's windows, as the sign-off draws them.

The RTL is frozen at commit `dc1442c`, its last change, with the outline
the floorplan derives: a 380.16 um square box, the notch its north-east
quarter from (190.08, 190.08) um, tiles of 63.936 x 66.960 um at 58.3%
starting utilization, channels of at most 10.80 um, SRAM pairs of 81.63 x
46.8 um around 15.13 um channels, and spines of 34.56 and 25.92 um.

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
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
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
minutes (753 s), against 30.3 minutes when the steps ran one after another.
The top's function run sets that time, with the layout lane close behind.
Other work loaded the machine during both runs, so these are upper figures.
runs/ci_1.rst gives the time of each step.

`make tile-gds` and `make top-gds` build a level to GDS, `make tile-signoff`
and `make top-signoff` run the full sign-off (the tile's first, since the
top takes the tiles' power from it), and `make checks CHECK_STAGE=7_final`
runs the project's own checks on the routed levels. `make signoff` does all
of that in order, with the scan shift and four-state simulations of the
final netlists. `make tile-route-image`, `top-route-image` and
`top-spine-image` draw the pictures in runs/.
Every stage reruns only when the content of its inputs has changed.

The project needs the machine's sign-off command, `signoff`, and the tools
that tools/README.rst lists with their versions. The ASAP7 platform is read
where it is installed (`$FLOW_HOME/platforms/asap7`), and none of its files
is copied here.
