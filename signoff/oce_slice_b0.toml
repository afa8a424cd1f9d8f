include = "signoff/oce_slice.limits.toml"
design = "designs/oce_slice_b0.json"

# Function part only. The layout part ([files], [frozen], modes, port budgets and power sources)
# comes from the ECO script's run on the routed A0 slice and is not written yet.

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, and scan_out is tied low in the RTL"
