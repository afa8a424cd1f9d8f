include = "signoff/oce_slice.limits.toml"
design = "designs/oce_slice.json"

[files]
synth = "build/oce_slice/results/asap7/oce_slice/base/1_2_yosys.v"
odb = "build/oce_slice/results/asap7/oce_slice/base/6_final.odb"
gds = "build/oce_slice/results/asap7/oce_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oce_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oce_slice_shift.sdc"]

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

# Slice port budgets, derived from the top floorplan in the plan (Floorplan, slice ports)
[[timing.port]]
name = "*"
input_ns = [0.014, 0.2]
output_ns = [-0.004, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
