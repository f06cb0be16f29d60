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
