include = ["signoff/oce_slice.limits.toml", "signoff/oce_slice_b0_frozen.toml"]
design = "designs/oce_slice_b0.json"

# The B0 slice is ECO 1 on the routed base slice (make b0-slice-final). Equivalence proves its
# netlist against the patched RTL's synthesis.
[files]
synth = "build/oce_slice/results/asap7/oce_slice/b0/1_2_yosys.v"
odb = "build/oce_slice/results/asap7/oce_slice/b0/6_final.odb"
gds = "build/oce_slice/results/asap7/oce_slice/b0/6_final.gds"

# The clock tree, placement, pins and outline of the base stay. The cells that the change
# removed are listed in signoff/oce_slice_b0_frozen.toml, a copy of the list that the ECO script
# writes, and rebuilt checks the copy against this build's list.
[frozen]
start = "build/oce_slice/results/asap7/oce_slice/base/6_final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]

[[rebuilt]]
committed = "signoff/oce_slice_b0_frozen.toml"
built = "build/oce_slice/objects/asap7/oce_slice/b0/eco1/frozen_except.toml"

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400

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

# Supply feed points
# The top's M7 straps land on the slice's M6 straps every 20 um for each net, symmetric about
# the slice's centre (x 85.59 um): VDD at x 5.59 + 20k, VSS at x 15.59 + 20k. Each crossing
# with an M6 strap of the same net is a feed point, so the drop along M6 between landings counts.
[power]
sources.VDD = [
  ["M6", 5.59, 1.977], ["M6", 25.59, 1.977], ["M6", 45.59, 1.977], ["M6", 65.59, 1.977], ["M6", 85.59, 1.977], ["M6", 105.59, 1.977], ["M6", 125.59, 1.977], ["M6", 145.59, 1.977], ["M6", 165.59, 1.977],
  ["M6", 5.59, 7.377], ["M6", 25.59, 7.377], ["M6", 45.59, 7.377], ["M6", 65.59, 7.377], ["M6", 85.59, 7.377], ["M6", 105.59, 7.377], ["M6", 125.59, 7.377], ["M6", 145.59, 7.377], ["M6", 165.59, 7.377],
  ["M6", 5.59, 12.777], ["M6", 25.59, 12.777], ["M6", 45.59, 12.777], ["M6", 65.59, 12.777], ["M6", 85.59, 12.777], ["M6", 105.59, 12.777], ["M6", 125.59, 12.777], ["M6", 145.59, 12.777], ["M6", 165.59, 12.777],
  ["M6", 5.59, 18.177], ["M6", 25.59, 18.177], ["M6", 45.59, 18.177], ["M6", 65.59, 18.177], ["M6", 85.59, 18.177], ["M6", 105.59, 18.177], ["M6", 125.59, 18.177], ["M6", 145.59, 18.177], ["M6", 165.59, 18.177],
  ["M6", 5.59, 23.577], ["M6", 25.59, 23.577], ["M6", 45.59, 23.577], ["M6", 65.59, 23.577], ["M6", 85.59, 23.577], ["M6", 105.59, 23.577], ["M6", 125.59, 23.577], ["M6", 145.59, 23.577], ["M6", 165.59, 23.577],
  ["M6", 5.59, 28.977], ["M6", 25.59, 28.977], ["M6", 45.59, 28.977], ["M6", 65.59, 28.977], ["M6", 85.59, 28.977], ["M6", 105.59, 28.977], ["M6", 125.59, 28.977], ["M6", 145.59, 28.977], ["M6", 165.59, 28.977],
  ["M6", 5.59, 34.377], ["M6", 25.59, 34.377], ["M6", 45.59, 34.377], ["M6", 65.59, 34.377], ["M6", 85.59, 34.377], ["M6", 105.59, 34.377], ["M6", 125.59, 34.377], ["M6", 145.59, 34.377], ["M6", 165.59, 34.377],
  ["M6", 5.59, 39.777], ["M6", 25.59, 39.777], ["M6", 45.59, 39.777], ["M6", 65.59, 39.777], ["M6", 85.59, 39.777], ["M6", 105.59, 39.777], ["M6", 125.59, 39.777], ["M6", 145.59, 39.777], ["M6", 165.59, 39.777],
  ["M6", 5.59, 45.177], ["M6", 25.59, 45.177], ["M6", 45.59, 45.177], ["M6", 65.59, 45.177], ["M6", 85.59, 45.177], ["M6", 105.59, 45.177], ["M6", 125.59, 45.177], ["M6", 145.59, 45.177], ["M6", 165.59, 45.177],
  ["M6", 5.59, 50.577], ["M6", 25.59, 50.577], ["M6", 45.59, 50.577], ["M6", 65.59, 50.577], ["M6", 85.59, 50.577], ["M6", 105.59, 50.577], ["M6", 125.59, 50.577], ["M6", 145.59, 50.577], ["M6", 165.59, 50.577],
  ["M6", 5.59, 55.977], ["M6", 25.59, 55.977], ["M6", 45.59, 55.977], ["M6", 65.59, 55.977], ["M6", 85.59, 55.977], ["M6", 105.59, 55.977], ["M6", 125.59, 55.977], ["M6", 145.59, 55.977], ["M6", 165.59, 55.977],
  ["M6", 5.59, 61.377], ["M6", 25.59, 61.377], ["M6", 45.59, 61.377], ["M6", 65.59, 61.377], ["M6", 85.59, 61.377], ["M6", 105.59, 61.377], ["M6", 125.59, 61.377], ["M6", 145.59, 61.377], ["M6", 165.59, 61.377],
  ["M6", 5.59, 66.777], ["M6", 25.59, 66.777], ["M6", 45.59, 66.777], ["M6", 65.59, 66.777], ["M6", 85.59, 66.777], ["M6", 105.59, 66.777], ["M6", 125.59, 66.777], ["M6", 145.59, 66.777], ["M6", 165.59, 66.777],
  ["M6", 5.59, 72.177], ["M6", 25.59, 72.177], ["M6", 45.59, 72.177], ["M6", 65.59, 72.177], ["M6", 85.59, 72.177], ["M6", 105.59, 72.177], ["M6", 125.59, 72.177], ["M6", 145.59, 72.177], ["M6", 165.59, 72.177],
  ["M6", 5.59, 77.577], ["M6", 25.59, 77.577], ["M6", 45.59, 77.577], ["M6", 65.59, 77.577], ["M6", 85.59, 77.577], ["M6", 105.59, 77.577], ["M6", 125.59, 77.577], ["M6", 145.59, 77.577], ["M6", 165.59, 77.577],
  ["M6", 5.59, 82.977], ["M6", 25.59, 82.977], ["M6", 45.59, 82.977], ["M6", 65.59, 82.977], ["M6", 85.59, 82.977], ["M6", 105.59, 82.977], ["M6", 125.59, 82.977], ["M6", 145.59, 82.977], ["M6", 165.59, 82.977],
  ["M6", 5.59, 88.377], ["M6", 25.59, 88.377], ["M6", 45.59, 88.377], ["M6", 65.59, 88.377], ["M6", 85.59, 88.377], ["M6", 105.59, 88.377], ["M6", 125.59, 88.377], ["M6", 145.59, 88.377], ["M6", 165.59, 88.377],
  ["M6", 5.59, 93.777], ["M6", 25.59, 93.777], ["M6", 45.59, 93.777], ["M6", 65.59, 93.777], ["M6", 85.59, 93.777], ["M6", 105.59, 93.777], ["M6", 125.59, 93.777], ["M6", 145.59, 93.777], ["M6", 165.59, 93.777],
  ["M6", 5.59, 99.177], ["M6", 25.59, 99.177], ["M6", 45.59, 99.177], ["M6", 65.59, 99.177], ["M6", 85.59, 99.177], ["M6", 105.59, 99.177], ["M6", 125.59, 99.177], ["M6", 145.59, 99.177], ["M6", 165.59, 99.177],
  ["M6", 5.59, 104.577], ["M6", 25.59, 104.577], ["M6", 45.59, 104.577], ["M6", 65.59, 104.577], ["M6", 85.59, 104.577], ["M6", 105.59, 104.577], ["M6", 125.59, 104.577], ["M6", 145.59, 104.577], ["M6", 165.59, 104.577],
  ["M6", 5.59, 109.977], ["M6", 25.59, 109.977], ["M6", 45.59, 109.977], ["M6", 65.59, 109.977], ["M6", 85.59, 109.977], ["M6", 105.59, 109.977], ["M6", 125.59, 109.977], ["M6", 145.59, 109.977], ["M6", 165.59, 109.977],
  ["M6", 5.59, 115.377], ["M6", 25.59, 115.377], ["M6", 45.59, 115.377], ["M6", 65.59, 115.377], ["M6", 85.59, 115.377], ["M6", 105.59, 115.377], ["M6", 125.59, 115.377], ["M6", 145.59, 115.377], ["M6", 165.59, 115.377],
  ["M6", 5.59, 120.777], ["M6", 25.59, 120.777], ["M6", 45.59, 120.777], ["M6", 65.59, 120.777], ["M6", 85.59, 120.777], ["M6", 105.59, 120.777], ["M6", 125.59, 120.777], ["M6", 145.59, 120.777], ["M6", 165.59, 120.777],
  ["M6", 5.59, 126.177], ["M6", 25.59, 126.177], ["M6", 45.59, 126.177], ["M6", 65.59, 126.177], ["M6", 85.59, 126.177], ["M6", 105.59, 126.177], ["M6", 125.59, 126.177], ["M6", 145.59, 126.177], ["M6", 165.59, 126.177],
  ["M6", 5.59, 131.577], ["M6", 25.59, 131.577], ["M6", 45.59, 131.577], ["M6", 65.59, 131.577], ["M6", 85.59, 131.577], ["M6", 105.59, 131.577], ["M6", 125.59, 131.577], ["M6", 145.59, 131.577], ["M6", 165.59, 131.577],
  ["M6", 5.59, 136.977], ["M6", 25.59, 136.977], ["M6", 45.59, 136.977], ["M6", 65.59, 136.977], ["M6", 85.59, 136.977], ["M6", 105.59, 136.977], ["M6", 125.59, 136.977], ["M6", 145.59, 136.977], ["M6", 165.59, 136.977],
  ["M6", 5.59, 142.377], ["M6", 25.59, 142.377], ["M6", 45.59, 142.377], ["M6", 65.59, 142.377], ["M6", 85.59, 142.377], ["M6", 105.59, 142.377], ["M6", 125.59, 142.377], ["M6", 145.59, 142.377], ["M6", 165.59, 142.377],
]
sources.VSS = [
  ["M6", 15.59, 1.593], ["M6", 35.59, 1.593], ["M6", 55.59, 1.593], ["M6", 75.59, 1.593], ["M6", 95.59, 1.593], ["M6", 115.59, 1.593], ["M6", 135.59, 1.593], ["M6", 155.59, 1.593],
  ["M6", 15.59, 6.993], ["M6", 35.59, 6.993], ["M6", 55.59, 6.993], ["M6", 75.59, 6.993], ["M6", 95.59, 6.993], ["M6", 115.59, 6.993], ["M6", 135.59, 6.993], ["M6", 155.59, 6.993],
  ["M6", 15.59, 12.393], ["M6", 35.59, 12.393], ["M6", 55.59, 12.393], ["M6", 75.59, 12.393], ["M6", 95.59, 12.393], ["M6", 115.59, 12.393], ["M6", 135.59, 12.393], ["M6", 155.59, 12.393],
  ["M6", 15.59, 17.793], ["M6", 35.59, 17.793], ["M6", 55.59, 17.793], ["M6", 75.59, 17.793], ["M6", 95.59, 17.793], ["M6", 115.59, 17.793], ["M6", 135.59, 17.793], ["M6", 155.59, 17.793],
  ["M6", 15.59, 23.193], ["M6", 35.59, 23.193], ["M6", 55.59, 23.193], ["M6", 75.59, 23.193], ["M6", 95.59, 23.193], ["M6", 115.59, 23.193], ["M6", 135.59, 23.193], ["M6", 155.59, 23.193],
  ["M6", 15.59, 28.593], ["M6", 35.59, 28.593], ["M6", 55.59, 28.593], ["M6", 75.59, 28.593], ["M6", 95.59, 28.593], ["M6", 115.59, 28.593], ["M6", 135.59, 28.593], ["M6", 155.59, 28.593],
  ["M6", 15.59, 33.993], ["M6", 35.59, 33.993], ["M6", 55.59, 33.993], ["M6", 75.59, 33.993], ["M6", 95.59, 33.993], ["M6", 115.59, 33.993], ["M6", 135.59, 33.993], ["M6", 155.59, 33.993],
  ["M6", 15.59, 39.393], ["M6", 35.59, 39.393], ["M6", 55.59, 39.393], ["M6", 75.59, 39.393], ["M6", 95.59, 39.393], ["M6", 115.59, 39.393], ["M6", 135.59, 39.393], ["M6", 155.59, 39.393],
  ["M6", 15.59, 44.793], ["M6", 35.59, 44.793], ["M6", 55.59, 44.793], ["M6", 75.59, 44.793], ["M6", 95.59, 44.793], ["M6", 115.59, 44.793], ["M6", 135.59, 44.793], ["M6", 155.59, 44.793],
  ["M6", 15.59, 50.193], ["M6", 35.59, 50.193], ["M6", 55.59, 50.193], ["M6", 75.59, 50.193], ["M6", 95.59, 50.193], ["M6", 115.59, 50.193], ["M6", 135.59, 50.193], ["M6", 155.59, 50.193],
  ["M6", 15.59, 55.593], ["M6", 35.59, 55.593], ["M6", 55.59, 55.593], ["M6", 75.59, 55.593], ["M6", 95.59, 55.593], ["M6", 115.59, 55.593], ["M6", 135.59, 55.593], ["M6", 155.59, 55.593],
  ["M6", 15.59, 60.993], ["M6", 35.59, 60.993], ["M6", 55.59, 60.993], ["M6", 75.59, 60.993], ["M6", 95.59, 60.993], ["M6", 115.59, 60.993], ["M6", 135.59, 60.993], ["M6", 155.59, 60.993],
  ["M6", 15.59, 66.393], ["M6", 35.59, 66.393], ["M6", 55.59, 66.393], ["M6", 75.59, 66.393], ["M6", 95.59, 66.393], ["M6", 115.59, 66.393], ["M6", 135.59, 66.393], ["M6", 155.59, 66.393],
  ["M6", 15.59, 71.793], ["M6", 35.59, 71.793], ["M6", 55.59, 71.793], ["M6", 75.59, 71.793], ["M6", 95.59, 71.793], ["M6", 115.59, 71.793], ["M6", 135.59, 71.793], ["M6", 155.59, 71.793],
  ["M6", 15.59, 77.193], ["M6", 35.59, 77.193], ["M6", 55.59, 77.193], ["M6", 75.59, 77.193], ["M6", 95.59, 77.193], ["M6", 115.59, 77.193], ["M6", 135.59, 77.193], ["M6", 155.59, 77.193],
  ["M6", 15.59, 82.593], ["M6", 35.59, 82.593], ["M6", 55.59, 82.593], ["M6", 75.59, 82.593], ["M6", 95.59, 82.593], ["M6", 115.59, 82.593], ["M6", 135.59, 82.593], ["M6", 155.59, 82.593],
  ["M6", 15.59, 87.993], ["M6", 35.59, 87.993], ["M6", 55.59, 87.993], ["M6", 75.59, 87.993], ["M6", 95.59, 87.993], ["M6", 115.59, 87.993], ["M6", 135.59, 87.993], ["M6", 155.59, 87.993],
  ["M6", 15.59, 93.393], ["M6", 35.59, 93.393], ["M6", 55.59, 93.393], ["M6", 75.59, 93.393], ["M6", 95.59, 93.393], ["M6", 115.59, 93.393], ["M6", 135.59, 93.393], ["M6", 155.59, 93.393],
  ["M6", 15.59, 98.793], ["M6", 35.59, 98.793], ["M6", 55.59, 98.793], ["M6", 75.59, 98.793], ["M6", 95.59, 98.793], ["M6", 115.59, 98.793], ["M6", 135.59, 98.793], ["M6", 155.59, 98.793],
  ["M6", 15.59, 104.193], ["M6", 35.59, 104.193], ["M6", 55.59, 104.193], ["M6", 75.59, 104.193], ["M6", 95.59, 104.193], ["M6", 115.59, 104.193], ["M6", 135.59, 104.193], ["M6", 155.59, 104.193],
  ["M6", 15.59, 109.593], ["M6", 35.59, 109.593], ["M6", 55.59, 109.593], ["M6", 75.59, 109.593], ["M6", 95.59, 109.593], ["M6", 115.59, 109.593], ["M6", 135.59, 109.593], ["M6", 155.59, 109.593],
  ["M6", 15.59, 114.993], ["M6", 35.59, 114.993], ["M6", 55.59, 114.993], ["M6", 75.59, 114.993], ["M6", 95.59, 114.993], ["M6", 115.59, 114.993], ["M6", 135.59, 114.993], ["M6", 155.59, 114.993],
  ["M6", 15.59, 120.393], ["M6", 35.59, 120.393], ["M6", 55.59, 120.393], ["M6", 75.59, 120.393], ["M6", 95.59, 120.393], ["M6", 115.59, 120.393], ["M6", 135.59, 120.393], ["M6", 155.59, 120.393],
  ["M6", 15.59, 125.793], ["M6", 35.59, 125.793], ["M6", 55.59, 125.793], ["M6", 75.59, 125.793], ["M6", 95.59, 125.793], ["M6", 115.59, 125.793], ["M6", 135.59, 125.793], ["M6", 155.59, 125.793],
  ["M6", 15.59, 131.193], ["M6", 35.59, 131.193], ["M6", 55.59, 131.193], ["M6", 75.59, 131.193], ["M6", 95.59, 131.193], ["M6", 115.59, 131.193], ["M6", 135.59, 131.193], ["M6", 155.59, 131.193],
  ["M6", 15.59, 136.593], ["M6", 35.59, 136.593], ["M6", 55.59, 136.593], ["M6", 75.59, 136.593], ["M6", 95.59, 136.593], ["M6", 115.59, 136.593], ["M6", 135.59, 136.593], ["M6", 155.59, 136.593],
  ["M6", 15.59, 141.993], ["M6", 35.59, 141.993], ["M6", 55.59, 141.993], ["M6", 75.59, 141.993], ["M6", 95.59, 141.993], ["M6", 115.59, 141.993], ["M6", 135.59, 141.993], ["M6", 155.59, 141.993],
]
