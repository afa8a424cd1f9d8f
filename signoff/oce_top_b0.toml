include = "signoff/oce_top.limits.toml"
design = "designs/oce_top_b0.json"
patience = 4

# Function part only. The layout part ([files], [frozen], modes, the slice's views, crossings and
# power sources) comes from the ECO scripts' run on the routed A0 database and is not written yet.

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, and scan_out is tied low in the RTL"

# Write-first arbitration serves recovery after at most eight write turns
[[goal]]
figure = "bench_recovery_wait_turns"
max = 8
