include = "signoff/azalea_cpr.limits.toml"
design = "design.json"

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
synth = "build/azalea_cpr/1_synth.v"
def = "build/azalea_cpr/7_final.def"
gds = "build/azalea_cpr/7_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/azalea_cpr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/azalea_cpr.shift.sdc"]

# Hardened tile, by the views of its routed layout, the LEF being the one the
# top was placed and routed with
[[macro]]
name = "cpr_tile"
lef = "build/cpr_tile/8_abstract.lef"
lib = { slow = "build/cpr_tile/8_abstract_ss.lib", typical = "build/cpr_tile/8_abstract_tt.lib", fast = "build/cpr_tile/8_abstract_ff.lib" }
gds = "build/cpr_tile/7_final.gds"
