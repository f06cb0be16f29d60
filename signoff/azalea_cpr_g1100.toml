include = "signoff/azalea_cpr_g1100.limits.toml"
design = "designs/azalea_cpr_g1100.json"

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

[files]
synth = "build/g1100/azalea_cpr/1_synth.v"
def = "build/g1100/azalea_cpr/7_final.def"
gds = "build/g1100/azalea_cpr/7_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/azalea_cpr_g1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/azalea_cpr_g1100.shift.sdc"]

# The grade's hardened tile, by the views of its routed layout, the LEF being
# the one the top was placed and routed with, and its own sign-off run. The
# early run in CI reads the placed tile's views (-D tile_views=4_place_abstract).
[[macro]]
name = "cpr_tile"
lef = "build/g1100/cpr_tile/$tile_views.lef"
lib = { slow = "build/g1100/cpr_tile/${tile_views}_ss.lib", typical = "build/g1100/cpr_tile/${tile_views}_tt.lib", fast = "build/g1100/cpr_tile/${tile_views}_ff.lib" }
gds = "build/g1100/cpr_tile/7_final.gds"
report = "build/signoff/cpr_tile_g1100/report.json"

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

# Goals of the 1.1 GHz grade
# Release 1.2 drew 156.68 mW at 1.0 GHz with its SRAMs at 2.5 mW, about
# 172.4 mW scaled to 1.1 GHz. The grade allows about 2% more energy per
# symbol than the 1.0 GHz grade's goal of 157.0 mW, for the sizing and SLVT
# that the shorter cycle needs, and the area grows with them.
[[goal]]
figure = "cell_area_um2"
max = 10250

[[goal]]
figure = "power_mw"
max = 176.0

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
