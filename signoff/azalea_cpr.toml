include = "signoff/azalea_cpr.limits.toml"
design = "design.json"

[vars]
tile_views = "8_abstract"

# Delay line SRAMs
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# Scan is stitched in the layout flow; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan cells after the floorplan and stitched after the first global placement"

# The layout is the base, built from the base's copy of the slip estimator,
# with the change to rtl/ made on it as a metal-only ECO. The equivalence
# holds it to a synthesis of rtl/.
[files]
synth = "build/azalea_cpr/eco_synth/1_synth.v"
def = "build/azalea_cpr/7_final.def"
gds = "build/azalea_cpr/7_final.gds"

# Metal-only ECO against the routed base
# The patch takes spare cells where they stand and rewires them on M1 to M3,
# so no cell is added, removed, moved or resized, fill and taps included, the
# clock tree and the pins are the base's, and every mask from V3 up is unchanged.
[frozen]
start = "build/azalea_cpr/7_base.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the slip estimator's change for a missing pilot is made in the metal masks alone, on the base's spare cells"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/azalea_cpr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/azalea_cpr.shift.sdc"]

# Hardened tile, by the views of its routed layout, the LEF being the one the
# top was placed and routed with. The early run in CI reads the placed tile's
# views (-D tile_views=4_place_abstract).
[[macro]]
name = "cpr_tile"
lef = "build/cpr_tile/$tile_views.lef"
lib = { slow = "build/cpr_tile/${tile_views}_ss.lib", typical = "build/cpr_tile/${tile_views}_tt.lib", fast = "build/cpr_tile/${tile_views}_ff.lib" }
gds = "build/cpr_tile/7_final.gds"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_core_rst_sync.stage"]
reason = "the raw core reset enters its own two-stage synchronizer in the clk domain"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_reset_control.u_apb_rst_sync.stage"]
reason = "the raw APB reset enters its own two-stage synchronizer in the apb_clk domain"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.apb_rst_n"]
reason = "the APB domain's root reset is synchronized into clk to clear the core's end of both handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.core_load_seen", "u_apb_regs.core_snapshot_seen", "u_apb_regs.load_request", "u_apb_regs.snapshot_request", "u_reset_control.core_hold_rst_n", "u_reset_control.core_running"]
reason = "the toggles of the threshold load and the counter snapshot, and the core's reset and start-up state, each cross into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.threshold_word"]
to = ["u_apb_regs.core_threshold_word"]
reason = "the threshold word is held until the load toggle, synchronized into clk, enables the core's copy"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ambiguous_snapshot", "u_apb_regs.missing_pilot_snapshot", "u_apb_regs.slip_snapshot"]
to = ["u_apb_regs.apb_prdata"]
reason = "the snapshots are held until the acknowledge toggle, synchronized into apb_clk, lets the read return them"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "the scan inputs only shift in the shift mode; in the functional mode scan_en holds every scan multiplexer on its data input"

# Inputs that the register map ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB port decodes word addresses only, ignores apb_pprot, and has no register bit above 13, as the interface's register map states"

# Goals
# Release 1.0 placed 10,134 um2 of cells at the top, 1,040 um2 of them in its
# 14,579 delay cells, so halving those alone brings the area under this bound.
[[goal]]
figure = "cell_area_um2"
max = 9750

# Release 1.1 drew 157.01 mW on the workload at TT, tiles included, before
# its power recovery, and 156.47 mW after it. The recovery now stops at a
# setup floor and gives back little, so the goal is 157.0 mW.
[[goal]]
figure = "power_mw"
max = 157.0

# Faults of the missing pilot's step
[[fault]]
patch = "tests/faults/missing_step_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_step_twice.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_step_in_ambiguous_count.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/missing_step_unsaturated.patch"
fails = "bench"
