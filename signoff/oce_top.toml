include = "signoff/oce_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/oce_top/results/asap7/oce_top/base/1_2_yosys.v"
odb = "build/oce_top/results/asap7/oce_top/base/6_final.odb"
gds = "build/oce_top/results/asap7/oce_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oce_top_shift.sdc"]

# Scan and control ports in every mode, and every port in shift, take the tightest functional budget
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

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

[[macro]]
name = "oce_slice"
lef = "build/oce_slice/results/asap7/oce_slice/base/oce_slice.lef"
gds = "build/oce_slice/results/asap7/oce_slice/base/6_final.gds"
lib = { slow = "build/oce_slice/results/asap7/oce_slice/base/oce_slice_slow.lib", fast = "build/oce_slice/results/asap7/oce_slice/base/oce_slice_fast.lib", typical = "build/oce_slice/results/asap7/oce_slice/base/oce_slice_typical.lib" }
