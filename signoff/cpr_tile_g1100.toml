include = "signoff/cpr_tile_g1100.limits.toml"
design = "designs/cpr_tile_g1100.json"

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
synth = "build/g1100/cpr_tile/1_synth.v"
def = "build/g1100/cpr_tile/7_final.def"
gds = "build/g1100/cpr_tile/7_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cpr_tile_g1100.func.sdc"]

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

# Goals of the 1.1 GHz grade
# Release 1.2's tile drew 8.368 mW at 1.0 GHz, about 9.21 mW scaled to
# 1.1 GHz. The grade allows about 2% more energy per symbol than the 1.0 GHz
# grade's goal of 8.46 mW, for the sizing and SLVT that the shorter cycle needs.
[[goal]]
figure = "power_mw"
max = 9.5

[[goal]]
figure = "cell_area_um2"
max = 2780
