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

![Placed top: tiles in pink, SRAMs in green, the notch in dark red](runs/azalea_cpr_place.png)

## Targets and results

Figures come from the runs that runs/README.rst lists, on the layouts of
commit `ec1398d` (top) and `d0a9203` (tile), at the slow corner (SS, 0.63 V,
100 C) unless marked. "Sign-off" is the machine's `signoff` command; the
SRAM-bound figures rest on the SRAM's typical-only timing view and are
estimates.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Clock, setup slack | 1.0 GHz, 30 ps uncertainty, 5% OCV | +40.8 ps | +89.0 ps | sign-off, routed |
| Hold slack at FF | 8 ps uncertainty | +10.0 ps | +13.3 ps | sign-off, routed |
| Flat timing through the center, each tile | setup and hold met at SS and FF | | setup at least 252.8 ps, hold at least 27.8 ps | own check, runs/flat_timing_1.rst |
| Port budgets | eq 400, fs 450, fec 500 ps; APB 5 ns | met | met | sign-off sdc and slack |
| Throughput | 64 symbols per cycle | 64.0 | | testbench, workload run |
| Latency, line rate | at most 24 cycles | 23 | | testbench, line-rate run |
| Tile starting utilization | 58% | 58.3% | | tile place 2 |
| Channels between tiles | at most 12 um | | 10.34 and 10.80 um | top floorplan check |
| SLVT share | at most 32% | 10.9% | 1.8% | sign-off; top's run record |
| Static IR drop | 1.5% per level, 3% per rail | 0.25% | 4.89% VDD, 2.56% VSS | sign-off |
| Spine global-route overflow | 0 | | 0 and 0 | top's global route |
| Router and DRC violations | 0 | 0 and 0 | 0 router; DRC not read | sign-off |
| Cells after synthesis | about 24,000 and 18,000 | 17,745 | 45,176 | sign-off size |
| Coverage, lines and branches | 90% | 100%, 100% | | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 14 of 17 | passes | sign-off mutants |

The unwrapped phase carry closes in one cycle by construction (a 2-bit select
and add at R14) and meets timing with the rest of the top.

## Status

The tile is signed off: `make tile-signoff` gave SIGNOFF PASS with every
check passing (run "tile signoff 1", runs/cpr_tile_route_1.rst).

The top is routed to GDS but is **not signed off**. In its last sign-off run
(run "top signoff 1", runs/azalea_cpr_route_1.rst) slack, clocks,
electrical, equivalence, RTL, LVS, routing, gate-level simulation, power,
levels, goals and the testbench passed; structure and crossings passed on a
later run once their listings were added. Open, and listed in
signoff/pending with their figures:

- the static IR drop of the top's grid, 4.89% on VDD and 2.56% on VSS
  against the top's 1.5% share, not yet diagnosed;
- the DRC deck's verdict on the merged GDS, whose run had not finished;
- the top's clock tree against the plan's own budgets (487 ps of insertion
  against 400 ps, 35.6 ps of register spread against 30 ps).

Flat timing of the routed levels passes at both corners, and every tile's
paths through the center keep at least 252.8 ps of setup and 27.8 ps of hold
(runs/flat_timing_1.rst). The top's hand-off views (LEF of the L with the
notch free, SS and FF Liberty, netlist, SPEF and SDC) are built by `make
top-views`; they are preliminary until the top signs off.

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
needs. It runs the model's self-check, the testbench with coverage and
mutants at both levels, the four-state simulation, the tile through routing
and its views, the top through placement, equivalence of the placed tile
with its RTL, the scan shift simulation of both levels, the floorplan checks
and the early sign-off of both levels.

`make tile-gds` and `make top-gds` build a level to GDS, `make tile-signoff`
and `make top-signoff` run the full sign-off, and `make checks
CHECK_STAGE=7_final` runs the project's own checks on the routed levels.
Every stage reruns only when the content of its inputs has changed.

The project needs the machine's sign-off command, `signoff`, and the tools
that tools/README.rst lists with their versions. The ASAP7 platform is read
where it is installed (`$FLOW_HOME/platforms/asap7`), and none of its files
is copied here.
