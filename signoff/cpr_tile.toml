include = "signoff/cpr_tile.limits.toml"
design = "designs/cpr_tile.json"

# The top's delay line, simulated around the tile by the top's bench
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
synth = "build/cpr_tile/1_synth.v"
def = "build/cpr_tile/7_final.def"
gds = "build/cpr_tile/7_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cpr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_tile.shift.sdc"]

# Port budgets: 60% of each cycle outside the tile, 40% inside
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Release 1.1 goal
# Release 1.0 drew 8.46 mW on the workload at TT, and the early input
# registers must not add to it.
[[goal]]
figure = "power_mw"
max = 8.46
