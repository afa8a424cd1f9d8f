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

# rst_n is asynchronous to clk and passes the two-stage reset synchronizer before it is
# distributed to the top's logic and the slices.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["reset_sync.stage_first"]
modes = ["func"]
reason = "asynchronous reset input into the two-stage synchronizer reset_sync"

# Fixed and reserved port fields
[[allow]]
what = "constant_output"
names = ["fmt_par_tag[0]", "fmt_par_tag[1]", "fmt_par_tag[2]", "fmt_par_tag[3]", "fmt_par_tag[4]",
  "fmt_par_tag[5]", "fmt_par_tag[6]", "fmt_par_tag[7]", "fmt_par_tag[8]", "fmt_par_tag[9]"]
reason = "emitted P and Q sectors carry position 0 in their tag (Becalm-OCE interface, section Sector tags)"

[[allow]]
what = "constant_output"
names = ["bm_rbd_tag[12]", "bm_rbd_tag[13]"]
reason = "only data sectors are rebuilt, so the kind in the bm_rbd_ tag is always 0 (Becalm-OCE interface, section Sector tags)"

[[allow]]
what = "constant_output"
names = ["sts_data[59]", "sts_data[62]", "sts_data[63]"]
reason = "no status code sets bits 7, 6 or 3 of the code field (Becalm-OCE interface, section Status packets)"

[[allow]]
what = "constant_output"
names = ["sts_data[50]", "sts_data[51]"]
reason = "bits 51..50 of a status packet are reserved and always 0 (Becalm-OCE interface, section Status packets)"

[[allow]]
what = "constant_output"
names = ["sts_data[3]", "sts_data[7]"]
reason = "value bits 7 and 3 are 0 in every status: reasons and counts are below 8, and STATE has a reserved bit 7 and a mode of 0 to 7 (Becalm-OCE interface, section Status packets)"

[[allow]]
what = "constant_output"
names = ["sts_data[17]", "sts_data[18]"]
reason = "the STATE bits of slots 4 and 5 are 0 with FAILED_SLOTS at 4 (Becalm-OCE interface, section Status packets)"

[[allow]]
what = "unread_input"
names = [
  "cmd_data[11]", "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[16]", "cmd_data[17]", "cmd_data[18]",
  "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]",
  "cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]",
  "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]",
  "cmd_data[50]", "cmd_data[51]", "cmd_data[54]", "cmd_data[55]", "cmd_data[58]", "cmd_data[59]",
]
reason = "reserved bits of the command packet, which the engine ignores (Becalm-OCE interface, section Command packets)"

[[macro]]
name = "oce_slice"
lef = "build/oce_slice/results/asap7/oce_slice/base/oce_slice.lef"
gds = "build/oce_slice/results/asap7/oce_slice/base/6_final.gds"
lib = { slow = "build/oce_slice/results/asap7/oce_slice/base/oce_slice_slow.lib", fast = "build/oce_slice/results/asap7/oce_slice/base/oce_slice_fast.lib", typical = "build/oce_slice/results/asap7/oce_slice/base/oce_slice_typical.lib" }

# Bumps on M9 at a 50 um pitch for each net, the VSS grid half a pitch from the VDD grid both
# ways. Each bump is a 20 x 20 um pad and feeds every strap of its net under it. The points
# below are written by flow/oce_top/bumps.tcl (make top-bumps, to build/oce_top/bumps.toml)
# from the routed database.
[power]
sources.VDD = [
  ["M9", 18.560, 21.345],
  ["M9", 18.560, 25.345],
  ["M9", 18.560, 29.345],
  ["M9", 18.560, 33.345],
  ["M9", 18.560, 37.345],
  ["M9", 7.760, 21.345],
  ["M9", 7.760, 25.345],
  ["M9", 7.760, 29.345],
  ["M9", 7.760, 33.345],
  ["M9", 7.760, 37.345],
  ["M9", 18.560, 71.345],
  ["M9", 18.560, 75.345],
  ["M9", 18.560, 79.345],
  ["M9", 18.560, 83.345],
  ["M9", 18.560, 87.345],
  ["M9", 7.760, 71.345],
  ["M9", 7.760, 75.345],
  ["M9", 7.760, 79.345],
  ["M9", 7.760, 83.345],
  ["M9", 7.760, 87.345],
  ["M9", 18.560, 121.345],
  ["M9", 18.560, 125.345],
  ["M9", 18.560, 129.345],
  ["M9", 18.560, 133.345],
  ["M9", 18.560, 137.345],
  ["M9", 7.760, 121.345],
  ["M9", 7.760, 125.345],
  ["M9", 7.760, 129.345],
  ["M9", 7.760, 133.345],
  ["M9", 7.760, 137.345],
  ["M9", 18.560, 171.345],
  ["M9", 18.560, 175.345],
  ["M9", 18.560, 179.345],
  ["M9", 18.560, 183.345],
  ["M9", 18.560, 187.345],
  ["M9", 7.760, 171.345],
  ["M9", 7.760, 175.345],
  ["M9", 7.760, 179.345],
  ["M9", 7.760, 183.345],
  ["M9", 7.760, 187.345],
  ["M9", 18.560, 221.345],
  ["M9", 18.560, 225.345],
  ["M9", 18.560, 229.345],
  ["M9", 18.560, 233.345],
  ["M9", 18.560, 237.345],
  ["M9", 7.760, 221.345],
  ["M9", 7.760, 225.345],
  ["M9", 7.760, 229.345],
  ["M9", 7.760, 233.345],
  ["M9", 7.760, 237.345],
  ["M9", 18.560, 271.345],
  ["M9", 18.560, 275.345],
  ["M9", 18.560, 279.345],
  ["M9", 18.560, 283.345],
  ["M9", 18.560, 287.345],
  ["M9", 7.760, 271.345],
  ["M9", 7.760, 275.345],
  ["M9", 7.760, 279.345],
  ["M9", 7.760, 283.345],
  ["M9", 7.760, 287.345],
  ["M9", 72.559, 21.345],
  ["M9", 72.559, 25.345],
  ["M9", 72.559, 29.345],
  ["M9", 72.559, 33.345],
  ["M9", 72.559, 37.345],
  ["M9", 61.760, 21.345],
  ["M9", 61.760, 25.345],
  ["M9", 61.760, 29.345],
  ["M9", 61.760, 33.345],
  ["M9", 61.760, 37.345],
  ["M9", 72.559, 71.345],
  ["M9", 72.559, 75.345],
  ["M9", 72.559, 79.345],
  ["M9", 72.559, 83.345],
  ["M9", 72.559, 87.345],
  ["M9", 61.760, 71.345],
  ["M9", 61.760, 75.345],
  ["M9", 61.760, 79.345],
  ["M9", 61.760, 83.345],
  ["M9", 61.760, 87.345],
  ["M9", 72.559, 121.345],
  ["M9", 72.559, 125.345],
  ["M9", 72.559, 129.345],
  ["M9", 72.559, 133.345],
  ["M9", 72.559, 137.345],
  ["M9", 61.760, 121.345],
  ["M9", 61.760, 125.345],
  ["M9", 61.760, 129.345],
  ["M9", 61.760, 133.345],
  ["M9", 61.760, 137.345],
  ["M9", 72.559, 171.345],
  ["M9", 72.559, 175.345],
  ["M9", 72.559, 179.345],
  ["M9", 72.559, 183.345],
  ["M9", 72.559, 187.345],
  ["M9", 61.760, 171.345],
  ["M9", 61.760, 175.345],
  ["M9", 61.760, 179.345],
  ["M9", 61.760, 183.345],
  ["M9", 61.760, 187.345],
  ["M9", 72.559, 221.345],
  ["M9", 72.559, 225.345],
  ["M9", 72.559, 229.345],
  ["M9", 72.559, 233.345],
  ["M9", 72.559, 237.345],
  ["M9", 61.760, 221.345],
  ["M9", 61.760, 225.345],
  ["M9", 61.760, 229.345],
  ["M9", 61.760, 233.345],
  ["M9", 61.760, 237.345],
  ["M9", 72.559, 271.345],
  ["M9", 72.559, 275.345],
  ["M9", 72.559, 279.345],
  ["M9", 72.559, 283.345],
  ["M9", 72.559, 287.345],
  ["M9", 61.760, 271.345],
  ["M9", 61.760, 275.345],
  ["M9", 61.760, 279.345],
  ["M9", 61.760, 283.345],
  ["M9", 61.760, 287.345],
  ["M9", 115.760, 21.345],
  ["M9", 115.760, 25.345],
  ["M9", 115.760, 29.345],
  ["M9", 115.760, 33.345],
  ["M9", 115.760, 37.345],
  ["M9", 104.960, 21.345],
  ["M9", 104.960, 25.345],
  ["M9", 104.960, 29.345],
  ["M9", 104.960, 33.345],
  ["M9", 104.960, 37.345],
  ["M9", 115.760, 71.345],
  ["M9", 115.760, 75.345],
  ["M9", 115.760, 79.345],
  ["M9", 115.760, 83.345],
  ["M9", 115.760, 87.345],
  ["M9", 104.960, 71.345],
  ["M9", 104.960, 75.345],
  ["M9", 104.960, 79.345],
  ["M9", 104.960, 83.345],
  ["M9", 104.960, 87.345],
  ["M9", 115.760, 121.345],
  ["M9", 115.760, 125.345],
  ["M9", 115.760, 129.345],
  ["M9", 115.760, 133.345],
  ["M9", 115.760, 137.345],
  ["M9", 104.960, 121.345],
  ["M9", 104.960, 125.345],
  ["M9", 104.960, 129.345],
  ["M9", 104.960, 133.345],
  ["M9", 104.960, 137.345],
  ["M9", 115.760, 171.345],
  ["M9", 115.760, 175.345],
  ["M9", 115.760, 179.345],
  ["M9", 115.760, 183.345],
  ["M9", 115.760, 187.345],
  ["M9", 104.960, 171.345],
  ["M9", 104.960, 175.345],
  ["M9", 104.960, 179.345],
  ["M9", 104.960, 183.345],
  ["M9", 104.960, 187.345],
  ["M9", 115.760, 221.345],
  ["M9", 115.760, 225.345],
  ["M9", 115.760, 229.345],
  ["M9", 115.760, 233.345],
  ["M9", 115.760, 237.345],
  ["M9", 104.960, 221.345],
  ["M9", 104.960, 225.345],
  ["M9", 104.960, 229.345],
  ["M9", 104.960, 233.345],
  ["M9", 104.960, 237.345],
  ["M9", 115.760, 271.345],
  ["M9", 115.760, 275.345],
  ["M9", 115.760, 279.345],
  ["M9", 115.760, 283.345],
  ["M9", 115.760, 287.345],
  ["M9", 104.960, 271.345],
  ["M9", 104.960, 275.345],
  ["M9", 104.960, 279.345],
  ["M9", 104.960, 283.345],
  ["M9", 104.960, 287.345],
  ["M9", 169.760, 21.345],
  ["M9", 169.760, 25.345],
  ["M9", 169.760, 29.345],
  ["M9", 169.760, 33.345],
  ["M9", 169.760, 37.345],
  ["M9", 158.960, 21.345],
  ["M9", 158.960, 25.345],
  ["M9", 158.960, 29.345],
  ["M9", 158.960, 33.345],
  ["M9", 158.960, 37.345],
  ["M9", 169.760, 71.345],
  ["M9", 169.760, 75.345],
  ["M9", 169.760, 79.345],
  ["M9", 169.760, 83.345],
  ["M9", 169.760, 87.345],
  ["M9", 158.960, 71.345],
  ["M9", 158.960, 75.345],
  ["M9", 158.960, 79.345],
  ["M9", 158.960, 83.345],
  ["M9", 158.960, 87.345],
  ["M9", 169.760, 121.345],
  ["M9", 169.760, 125.345],
  ["M9", 169.760, 129.345],
  ["M9", 169.760, 133.345],
  ["M9", 169.760, 137.345],
  ["M9", 158.960, 121.345],
  ["M9", 158.960, 125.345],
  ["M9", 158.960, 129.345],
  ["M9", 158.960, 133.345],
  ["M9", 158.960, 137.345],
  ["M9", 169.760, 171.345],
  ["M9", 169.760, 175.345],
  ["M9", 169.760, 179.345],
  ["M9", 169.760, 183.345],
  ["M9", 169.760, 187.345],
  ["M9", 158.960, 171.345],
  ["M9", 158.960, 175.345],
  ["M9", 158.960, 179.345],
  ["M9", 158.960, 183.345],
  ["M9", 158.960, 187.345],
  ["M9", 169.760, 221.345],
  ["M9", 169.760, 225.345],
  ["M9", 169.760, 229.345],
  ["M9", 169.760, 233.345],
  ["M9", 169.760, 237.345],
  ["M9", 158.960, 221.345],
  ["M9", 158.960, 225.345],
  ["M9", 158.960, 229.345],
  ["M9", 158.960, 233.345],
  ["M9", 158.960, 237.345],
  ["M9", 169.760, 271.345],
  ["M9", 169.760, 275.345],
  ["M9", 169.760, 279.345],
  ["M9", 169.760, 283.345],
  ["M9", 169.760, 287.345],
  ["M9", 158.960, 271.345],
  ["M9", 158.960, 275.345],
  ["M9", 158.960, 279.345],
  ["M9", 158.960, 283.345],
  ["M9", 158.960, 287.345],
  ["M9", 223.159, 21.345],
  ["M9", 223.159, 25.345],
  ["M9", 223.159, 29.345],
  ["M9", 223.159, 33.345],
  ["M9", 223.159, 37.345],
  ["M9", 212.960, 21.345],
  ["M9", 212.960, 25.345],
  ["M9", 212.960, 29.345],
  ["M9", 212.960, 33.345],
  ["M9", 212.960, 37.345],
  ["M9", 223.159, 71.345],
  ["M9", 223.159, 75.345],
  ["M9", 223.159, 79.345],
  ["M9", 223.159, 83.345],
  ["M9", 223.159, 87.345],
  ["M9", 212.960, 71.345],
  ["M9", 212.960, 75.345],
  ["M9", 212.960, 79.345],
  ["M9", 212.960, 83.345],
  ["M9", 212.960, 87.345],
  ["M9", 223.159, 121.345],
  ["M9", 223.159, 125.345],
  ["M9", 223.159, 129.345],
  ["M9", 223.159, 133.345],
  ["M9", 223.159, 137.345],
  ["M9", 212.960, 121.345],
  ["M9", 212.960, 125.345],
  ["M9", 212.960, 129.345],
  ["M9", 212.960, 133.345],
  ["M9", 212.960, 137.345],
  ["M9", 223.159, 171.345],
  ["M9", 223.159, 175.345],
  ["M9", 223.159, 179.345],
  ["M9", 223.159, 183.345],
  ["M9", 223.159, 187.345],
  ["M9", 212.960, 171.345],
  ["M9", 212.960, 175.345],
  ["M9", 212.960, 179.345],
  ["M9", 212.960, 183.345],
  ["M9", 212.960, 187.345],
  ["M9", 223.159, 221.345],
  ["M9", 223.159, 225.345],
  ["M9", 223.159, 229.345],
  ["M9", 223.159, 233.345],
  ["M9", 223.159, 237.345],
  ["M9", 212.960, 221.345],
  ["M9", 212.960, 225.345],
  ["M9", 212.960, 229.345],
  ["M9", 212.960, 233.345],
  ["M9", 212.960, 237.345],
  ["M9", 223.159, 271.345],
  ["M9", 223.159, 275.345],
  ["M9", 223.159, 279.345],
  ["M9", 223.159, 283.345],
  ["M9", 223.159, 287.345],
  ["M9", 212.960, 271.345],
  ["M9", 212.960, 275.345],
  ["M9", 212.960, 279.345],
  ["M9", 212.960, 283.345],
  ["M9", 212.960, 287.345],
  ["M9", 266.960, 21.345],
  ["M9", 266.960, 25.345],
  ["M9", 266.960, 29.345],
  ["M9", 266.960, 33.345],
  ["M9", 266.960, 37.345],
  ["M9", 256.160, 21.345],
  ["M9", 256.160, 25.345],
  ["M9", 256.160, 29.345],
  ["M9", 256.160, 33.345],
  ["M9", 256.160, 37.345],
  ["M9", 266.960, 71.345],
  ["M9", 266.960, 75.345],
  ["M9", 266.960, 79.345],
  ["M9", 266.960, 83.345],
  ["M9", 266.960, 87.345],
  ["M9", 256.160, 71.345],
  ["M9", 256.160, 75.345],
  ["M9", 256.160, 79.345],
  ["M9", 256.160, 83.345],
  ["M9", 256.160, 87.345],
  ["M9", 266.960, 121.345],
  ["M9", 266.960, 125.345],
  ["M9", 266.960, 129.345],
  ["M9", 266.960, 133.345],
  ["M9", 266.960, 137.345],
  ["M9", 256.160, 121.345],
  ["M9", 256.160, 125.345],
  ["M9", 256.160, 129.345],
  ["M9", 256.160, 133.345],
  ["M9", 256.160, 137.345],
  ["M9", 266.960, 171.345],
  ["M9", 266.960, 175.345],
  ["M9", 266.960, 179.345],
  ["M9", 266.960, 183.345],
  ["M9", 266.960, 187.345],
  ["M9", 256.160, 171.345],
  ["M9", 256.160, 175.345],
  ["M9", 256.160, 179.345],
  ["M9", 256.160, 183.345],
  ["M9", 256.160, 187.345],
  ["M9", 266.960, 221.345],
  ["M9", 266.960, 225.345],
  ["M9", 266.960, 229.345],
  ["M9", 266.960, 233.345],
  ["M9", 266.960, 237.345],
  ["M9", 256.160, 221.345],
  ["M9", 256.160, 225.345],
  ["M9", 256.160, 229.345],
  ["M9", 256.160, 233.345],
  ["M9", 256.160, 237.345],
  ["M9", 266.960, 271.345],
  ["M9", 266.960, 275.345],
  ["M9", 266.960, 279.345],
  ["M9", 266.960, 283.345],
  ["M9", 266.960, 287.345],
  ["M9", 256.160, 271.345],
  ["M9", 256.160, 275.345],
  ["M9", 256.160, 279.345],
  ["M9", 256.160, 283.345],
  ["M9", 256.160, 287.345],
  ["M9", 320.960, 21.345],
  ["M9", 320.960, 25.345],
  ["M9", 320.960, 29.345],
  ["M9", 320.960, 33.345],
  ["M9", 320.960, 37.345],
  ["M9", 310.160, 21.345],
  ["M9", 310.160, 25.345],
  ["M9", 310.160, 29.345],
  ["M9", 310.160, 33.345],
  ["M9", 310.160, 37.345],
  ["M9", 320.960, 71.345],
  ["M9", 320.960, 75.345],
  ["M9", 320.960, 79.345],
  ["M9", 320.960, 83.345],
  ["M9", 320.960, 87.345],
  ["M9", 310.160, 71.345],
  ["M9", 310.160, 75.345],
  ["M9", 310.160, 79.345],
  ["M9", 310.160, 83.345],
  ["M9", 310.160, 87.345],
  ["M9", 320.960, 121.345],
  ["M9", 320.960, 125.345],
  ["M9", 320.960, 129.345],
  ["M9", 320.960, 133.345],
  ["M9", 320.960, 137.345],
  ["M9", 310.160, 121.345],
  ["M9", 310.160, 125.345],
  ["M9", 310.160, 129.345],
  ["M9", 310.160, 133.345],
  ["M9", 310.160, 137.345],
  ["M9", 320.960, 171.345],
  ["M9", 320.960, 175.345],
  ["M9", 320.960, 179.345],
  ["M9", 320.960, 183.345],
  ["M9", 320.960, 187.345],
  ["M9", 310.160, 171.345],
  ["M9", 310.160, 175.345],
  ["M9", 310.160, 179.345],
  ["M9", 310.160, 183.345],
  ["M9", 310.160, 187.345],
  ["M9", 320.960, 221.345],
  ["M9", 320.960, 225.345],
  ["M9", 320.960, 229.345],
  ["M9", 320.960, 233.345],
  ["M9", 320.960, 237.345],
  ["M9", 310.160, 221.345],
  ["M9", 310.160, 225.345],
  ["M9", 310.160, 229.345],
  ["M9", 310.160, 233.345],
  ["M9", 310.160, 237.345],
  ["M9", 320.960, 271.345],
  ["M9", 320.960, 275.345],
  ["M9", 320.960, 279.345],
  ["M9", 320.960, 283.345],
  ["M9", 320.960, 287.345],
  ["M9", 310.160, 271.345],
  ["M9", 310.160, 275.345],
  ["M9", 310.160, 279.345],
  ["M9", 310.160, 283.345],
  ["M9", 310.160, 287.345],
  ["M9", 364.160, 21.345],
  ["M9", 364.160, 25.345],
  ["M9", 364.160, 29.345],
  ["M9", 364.160, 33.345],
  ["M9", 364.160, 37.345],
  ["M9", 353.759, 21.345],
  ["M9", 353.759, 25.345],
  ["M9", 353.759, 29.345],
  ["M9", 353.759, 33.345],
  ["M9", 353.759, 37.345],
  ["M9", 364.160, 71.345],
  ["M9", 364.160, 75.345],
  ["M9", 364.160, 79.345],
  ["M9", 364.160, 83.345],
  ["M9", 364.160, 87.345],
  ["M9", 353.759, 71.345],
  ["M9", 353.759, 75.345],
  ["M9", 353.759, 79.345],
  ["M9", 353.759, 83.345],
  ["M9", 353.759, 87.345],
  ["M9", 364.160, 121.345],
  ["M9", 364.160, 125.345],
  ["M9", 364.160, 129.345],
  ["M9", 364.160, 133.345],
  ["M9", 364.160, 137.345],
  ["M9", 353.759, 121.345],
  ["M9", 353.759, 125.345],
  ["M9", 353.759, 129.345],
  ["M9", 353.759, 133.345],
  ["M9", 353.759, 137.345],
  ["M9", 364.160, 171.345],
  ["M9", 364.160, 175.345],
  ["M9", 364.160, 179.345],
  ["M9", 364.160, 183.345],
  ["M9", 364.160, 187.345],
  ["M9", 353.759, 171.345],
  ["M9", 353.759, 175.345],
  ["M9", 353.759, 179.345],
  ["M9", 353.759, 183.345],
  ["M9", 353.759, 187.345],
  ["M9", 364.160, 221.345],
  ["M9", 364.160, 225.345],
  ["M9", 364.160, 229.345],
  ["M9", 364.160, 233.345],
  ["M9", 364.160, 237.345],
  ["M9", 353.759, 221.345],
  ["M9", 353.759, 225.345],
  ["M9", 353.759, 229.345],
  ["M9", 353.759, 233.345],
  ["M9", 353.759, 237.345],
  ["M9", 364.160, 271.345],
  ["M9", 364.160, 275.345],
  ["M9", 364.160, 279.345],
  ["M9", 364.160, 283.345],
  ["M9", 364.160, 287.345],
  ["M9", 353.759, 271.345],
  ["M9", 353.759, 275.345],
  ["M9", 353.759, 279.345],
  ["M9", 353.759, 283.345],
  ["M9", 353.759, 287.345],
  ["M9", 418.160, 21.345],
  ["M9", 418.160, 25.345],
  ["M9", 418.160, 29.345],
  ["M9", 418.160, 33.345],
  ["M9", 418.160, 37.345],
  ["M9", 407.360, 21.345],
  ["M9", 407.360, 25.345],
  ["M9", 407.360, 29.345],
  ["M9", 407.360, 33.345],
  ["M9", 407.360, 37.345],
  ["M9", 418.160, 71.345],
  ["M9", 418.160, 75.345],
  ["M9", 418.160, 79.345],
  ["M9", 418.160, 83.345],
  ["M9", 418.160, 87.345],
  ["M9", 407.360, 71.345],
  ["M9", 407.360, 75.345],
  ["M9", 407.360, 79.345],
  ["M9", 407.360, 83.345],
  ["M9", 407.360, 87.345],
  ["M9", 418.160, 121.345],
  ["M9", 418.160, 125.345],
  ["M9", 418.160, 129.345],
  ["M9", 418.160, 133.345],
  ["M9", 418.160, 137.345],
  ["M9", 407.360, 121.345],
  ["M9", 407.360, 125.345],
  ["M9", 407.360, 129.345],
  ["M9", 407.360, 133.345],
  ["M9", 407.360, 137.345],
  ["M9", 418.160, 171.345],
  ["M9", 418.160, 175.345],
  ["M9", 418.160, 179.345],
  ["M9", 418.160, 183.345],
  ["M9", 418.160, 187.345],
  ["M9", 407.360, 171.345],
  ["M9", 407.360, 175.345],
  ["M9", 407.360, 179.345],
  ["M9", 407.360, 183.345],
  ["M9", 407.360, 187.345],
  ["M9", 418.160, 221.345],
  ["M9", 418.160, 225.345],
  ["M9", 418.160, 229.345],
  ["M9", 418.160, 233.345],
  ["M9", 418.160, 237.345],
  ["M9", 407.360, 221.345],
  ["M9", 407.360, 225.345],
  ["M9", 407.360, 229.345],
  ["M9", 407.360, 233.345],
  ["M9", 407.360, 237.345],
  ["M9", 418.160, 271.345],
  ["M9", 418.160, 275.345],
  ["M9", 418.160, 279.345],
  ["M9", 418.160, 283.345],
  ["M9", 418.160, 287.345],
  ["M9", 407.360, 271.345],
  ["M9", 407.360, 275.345],
  ["M9", 407.360, 279.345],
  ["M9", 407.360, 283.345],
  ["M9", 407.360, 287.345],
  ["M9", 472.160, 21.345],
  ["M9", 472.160, 25.345],
  ["M9", 472.160, 29.345],
  ["M9", 472.160, 33.345],
  ["M9", 472.160, 37.345],
  ["M9", 461.360, 21.345],
  ["M9", 461.360, 25.345],
  ["M9", 461.360, 29.345],
  ["M9", 461.360, 33.345],
  ["M9", 461.360, 37.345],
  ["M9", 472.160, 71.345],
  ["M9", 472.160, 75.345],
  ["M9", 472.160, 79.345],
  ["M9", 472.160, 83.345],
  ["M9", 472.160, 87.345],
  ["M9", 461.360, 71.345],
  ["M9", 461.360, 75.345],
  ["M9", 461.360, 79.345],
  ["M9", 461.360, 83.345],
  ["M9", 461.360, 87.345],
  ["M9", 472.160, 121.345],
  ["M9", 472.160, 125.345],
  ["M9", 472.160, 129.345],
  ["M9", 472.160, 133.345],
  ["M9", 472.160, 137.345],
  ["M9", 461.360, 121.345],
  ["M9", 461.360, 125.345],
  ["M9", 461.360, 129.345],
  ["M9", 461.360, 133.345],
  ["M9", 461.360, 137.345],
  ["M9", 472.160, 171.345],
  ["M9", 472.160, 175.345],
  ["M9", 472.160, 179.345],
  ["M9", 472.160, 183.345],
  ["M9", 472.160, 187.345],
  ["M9", 461.360, 171.345],
  ["M9", 461.360, 175.345],
  ["M9", 461.360, 179.345],
  ["M9", 461.360, 183.345],
  ["M9", 461.360, 187.345],
  ["M9", 472.160, 221.345],
  ["M9", 472.160, 225.345],
  ["M9", 472.160, 229.345],
  ["M9", 472.160, 233.345],
  ["M9", 472.160, 237.345],
  ["M9", 461.360, 221.345],
  ["M9", 461.360, 225.345],
  ["M9", 461.360, 229.345],
  ["M9", 461.360, 233.345],
  ["M9", 461.360, 237.345],
  ["M9", 472.160, 271.345],
  ["M9", 472.160, 275.345],
  ["M9", 472.160, 279.345],
  ["M9", 472.160, 283.345],
  ["M9", 472.160, 287.345],
  ["M9", 461.360, 271.345],
  ["M9", 461.360, 275.345],
  ["M9", 461.360, 279.345],
  ["M9", 461.360, 283.345],
  ["M9", 461.360, 287.345]
]
sources.VSS = [
  ["M9", 47.360, 46.345],
  ["M9", 47.360, 50.345],
  ["M9", 47.360, 54.345],
  ["M9", 47.360, 58.345],
  ["M9", 47.360, 62.345],
  ["M9", 36.560, 46.345],
  ["M9", 36.560, 50.345],
  ["M9", 36.560, 54.345],
  ["M9", 36.560, 58.345],
  ["M9", 36.560, 62.345],
  ["M9", 47.360, 96.345],
  ["M9", 47.360, 100.345],
  ["M9", 47.360, 104.345],
  ["M9", 47.360, 108.345],
  ["M9", 47.360, 112.345],
  ["M9", 36.560, 96.345],
  ["M9", 36.560, 100.345],
  ["M9", 36.560, 104.345],
  ["M9", 36.560, 108.345],
  ["M9", 36.560, 112.345],
  ["M9", 47.360, 146.345],
  ["M9", 47.360, 150.345],
  ["M9", 47.360, 154.345],
  ["M9", 47.360, 158.345],
  ["M9", 47.360, 162.345],
  ["M9", 36.560, 146.345],
  ["M9", 36.560, 150.345],
  ["M9", 36.560, 154.345],
  ["M9", 36.560, 158.345],
  ["M9", 36.560, 162.345],
  ["M9", 47.360, 196.345],
  ["M9", 47.360, 200.345],
  ["M9", 47.360, 204.345],
  ["M9", 47.360, 208.345],
  ["M9", 47.360, 212.345],
  ["M9", 36.560, 196.345],
  ["M9", 36.560, 200.345],
  ["M9", 36.560, 204.345],
  ["M9", 36.560, 208.345],
  ["M9", 36.560, 212.345],
  ["M9", 47.360, 246.345],
  ["M9", 47.360, 250.345],
  ["M9", 47.360, 254.345],
  ["M9", 47.360, 258.345],
  ["M9", 47.360, 262.345],
  ["M9", 36.560, 246.345],
  ["M9", 36.560, 250.345],
  ["M9", 36.560, 254.345],
  ["M9", 36.560, 258.345],
  ["M9", 36.560, 262.345],
  ["M9", 47.360, 296.345],
  ["M9", 47.360, 300.345],
  ["M9", 47.360, 304.345],
  ["M9", 47.360, 308.345],
  ["M9", 47.360, 312.345],
  ["M9", 36.560, 296.345],
  ["M9", 36.560, 300.345],
  ["M9", 36.560, 304.345],
  ["M9", 36.560, 308.345],
  ["M9", 36.560, 312.345],
  ["M9", 90.560, 46.345],
  ["M9", 90.560, 50.345],
  ["M9", 90.560, 54.345],
  ["M9", 90.560, 58.345],
  ["M9", 90.560, 62.345],
  ["M9", 79.760, 46.345],
  ["M9", 79.760, 50.345],
  ["M9", 79.760, 54.345],
  ["M9", 79.760, 58.345],
  ["M9", 79.760, 62.345],
  ["M9", 90.560, 96.345],
  ["M9", 90.560, 100.345],
  ["M9", 90.560, 104.345],
  ["M9", 90.560, 108.345],
  ["M9", 90.560, 112.345],
  ["M9", 79.760, 96.345],
  ["M9", 79.760, 100.345],
  ["M9", 79.760, 104.345],
  ["M9", 79.760, 108.345],
  ["M9", 79.760, 112.345],
  ["M9", 90.560, 146.345],
  ["M9", 90.560, 150.345],
  ["M9", 90.560, 154.345],
  ["M9", 90.560, 158.345],
  ["M9", 90.560, 162.345],
  ["M9", 79.760, 146.345],
  ["M9", 79.760, 150.345],
  ["M9", 79.760, 154.345],
  ["M9", 79.760, 158.345],
  ["M9", 79.760, 162.345],
  ["M9", 90.560, 196.345],
  ["M9", 90.560, 200.345],
  ["M9", 90.560, 204.345],
  ["M9", 90.560, 208.345],
  ["M9", 90.560, 212.345],
  ["M9", 79.760, 196.345],
  ["M9", 79.760, 200.345],
  ["M9", 79.760, 204.345],
  ["M9", 79.760, 208.345],
  ["M9", 79.760, 212.345],
  ["M9", 90.560, 246.345],
  ["M9", 90.560, 250.345],
  ["M9", 90.560, 254.345],
  ["M9", 90.560, 258.345],
  ["M9", 90.560, 262.345],
  ["M9", 79.760, 246.345],
  ["M9", 79.760, 250.345],
  ["M9", 79.760, 254.345],
  ["M9", 79.760, 258.345],
  ["M9", 79.760, 262.345],
  ["M9", 90.560, 296.345],
  ["M9", 90.560, 300.345],
  ["M9", 90.560, 304.345],
  ["M9", 90.560, 308.345],
  ["M9", 90.560, 312.345],
  ["M9", 79.760, 296.345],
  ["M9", 79.760, 300.345],
  ["M9", 79.760, 304.345],
  ["M9", 79.760, 308.345],
  ["M9", 79.760, 312.345],
  ["M9", 144.560, 46.345],
  ["M9", 144.560, 50.345],
  ["M9", 144.560, 54.345],
  ["M9", 144.560, 58.345],
  ["M9", 144.560, 62.345],
  ["M9", 133.760, 46.345],
  ["M9", 133.760, 50.345],
  ["M9", 133.760, 54.345],
  ["M9", 133.760, 58.345],
  ["M9", 133.760, 62.345],
  ["M9", 144.560, 96.345],
  ["M9", 144.560, 100.345],
  ["M9", 144.560, 104.345],
  ["M9", 144.560, 108.345],
  ["M9", 144.560, 112.345],
  ["M9", 133.760, 96.345],
  ["M9", 133.760, 100.345],
  ["M9", 133.760, 104.345],
  ["M9", 133.760, 108.345],
  ["M9", 133.760, 112.345],
  ["M9", 144.560, 146.345],
  ["M9", 144.560, 150.345],
  ["M9", 144.560, 154.345],
  ["M9", 144.560, 158.345],
  ["M9", 144.560, 162.345],
  ["M9", 133.760, 146.345],
  ["M9", 133.760, 150.345],
  ["M9", 133.760, 154.345],
  ["M9", 133.760, 158.345],
  ["M9", 133.760, 162.345],
  ["M9", 144.560, 196.345],
  ["M9", 144.560, 200.345],
  ["M9", 144.560, 204.345],
  ["M9", 144.560, 208.345],
  ["M9", 144.560, 212.345],
  ["M9", 133.760, 196.345],
  ["M9", 133.760, 200.345],
  ["M9", 133.760, 204.345],
  ["M9", 133.760, 208.345],
  ["M9", 133.760, 212.345],
  ["M9", 144.560, 246.345],
  ["M9", 144.560, 250.345],
  ["M9", 144.560, 254.345],
  ["M9", 144.560, 258.345],
  ["M9", 144.560, 262.345],
  ["M9", 133.760, 246.345],
  ["M9", 133.760, 250.345],
  ["M9", 133.760, 254.345],
  ["M9", 133.760, 258.345],
  ["M9", 133.760, 262.345],
  ["M9", 144.560, 296.345],
  ["M9", 144.560, 300.345],
  ["M9", 144.560, 304.345],
  ["M9", 144.560, 308.345],
  ["M9", 144.560, 312.345],
  ["M9", 133.760, 296.345],
  ["M9", 133.760, 300.345],
  ["M9", 133.760, 304.345],
  ["M9", 133.760, 308.345],
  ["M9", 133.760, 312.345],
  ["M9", 198.058, 46.345],
  ["M9", 198.058, 50.345],
  ["M9", 198.058, 54.345],
  ["M9", 198.058, 58.345],
  ["M9", 198.058, 62.345],
  ["M9", 187.760, 46.345],
  ["M9", 187.760, 50.345],
  ["M9", 187.760, 54.345],
  ["M9", 187.760, 58.345],
  ["M9", 187.760, 62.345],
  ["M9", 198.058, 96.345],
  ["M9", 198.058, 100.345],
  ["M9", 198.058, 104.345],
  ["M9", 198.058, 108.345],
  ["M9", 198.058, 112.345],
  ["M9", 187.760, 96.345],
  ["M9", 187.760, 100.345],
  ["M9", 187.760, 104.345],
  ["M9", 187.760, 108.345],
  ["M9", 187.760, 112.345],
  ["M9", 198.058, 146.345],
  ["M9", 198.058, 150.345],
  ["M9", 198.058, 154.345],
  ["M9", 198.058, 158.345],
  ["M9", 198.058, 162.345],
  ["M9", 187.760, 146.345],
  ["M9", 187.760, 150.345],
  ["M9", 187.760, 154.345],
  ["M9", 187.760, 158.345],
  ["M9", 187.760, 162.345],
  ["M9", 198.058, 196.345],
  ["M9", 198.058, 200.345],
  ["M9", 198.058, 204.345],
  ["M9", 198.058, 208.345],
  ["M9", 198.058, 212.345],
  ["M9", 187.760, 196.345],
  ["M9", 187.760, 200.345],
  ["M9", 187.760, 204.345],
  ["M9", 187.760, 208.345],
  ["M9", 187.760, 212.345],
  ["M9", 198.058, 246.345],
  ["M9", 198.058, 250.345],
  ["M9", 198.058, 254.345],
  ["M9", 198.058, 258.345],
  ["M9", 198.058, 262.345],
  ["M9", 187.760, 246.345],
  ["M9", 187.760, 250.345],
  ["M9", 187.760, 254.345],
  ["M9", 187.760, 258.345],
  ["M9", 187.760, 262.345],
  ["M9", 198.058, 296.345],
  ["M9", 198.058, 300.345],
  ["M9", 198.058, 304.345],
  ["M9", 198.058, 308.345],
  ["M9", 198.058, 312.345],
  ["M9", 187.760, 296.345],
  ["M9", 187.760, 300.345],
  ["M9", 187.760, 304.345],
  ["M9", 187.760, 308.345],
  ["M9", 187.760, 312.345],
  ["M9", 241.760, 46.345],
  ["M9", 241.760, 50.345],
  ["M9", 241.760, 54.345],
  ["M9", 241.760, 58.345],
  ["M9", 241.760, 62.345],
  ["M9", 230.960, 46.345],
  ["M9", 230.960, 50.345],
  ["M9", 230.960, 54.345],
  ["M9", 230.960, 58.345],
  ["M9", 230.960, 62.345],
  ["M9", 241.760, 96.345],
  ["M9", 241.760, 100.345],
  ["M9", 241.760, 104.345],
  ["M9", 241.760, 108.345],
  ["M9", 241.760, 112.345],
  ["M9", 230.960, 96.345],
  ["M9", 230.960, 100.345],
  ["M9", 230.960, 104.345],
  ["M9", 230.960, 108.345],
  ["M9", 230.960, 112.345],
  ["M9", 241.760, 146.345],
  ["M9", 241.760, 150.345],
  ["M9", 241.760, 154.345],
  ["M9", 241.760, 158.345],
  ["M9", 241.760, 162.345],
  ["M9", 230.960, 146.345],
  ["M9", 230.960, 150.345],
  ["M9", 230.960, 154.345],
  ["M9", 230.960, 158.345],
  ["M9", 230.960, 162.345],
  ["M9", 241.760, 196.345],
  ["M9", 241.760, 200.345],
  ["M9", 241.760, 204.345],
  ["M9", 241.760, 208.345],
  ["M9", 241.760, 212.345],
  ["M9", 230.960, 196.345],
  ["M9", 230.960, 200.345],
  ["M9", 230.960, 204.345],
  ["M9", 230.960, 208.345],
  ["M9", 230.960, 212.345],
  ["M9", 241.760, 246.345],
  ["M9", 241.760, 250.345],
  ["M9", 241.760, 254.345],
  ["M9", 241.760, 258.345],
  ["M9", 241.760, 262.345],
  ["M9", 230.960, 246.345],
  ["M9", 230.960, 250.345],
  ["M9", 230.960, 254.345],
  ["M9", 230.960, 258.345],
  ["M9", 230.960, 262.345],
  ["M9", 241.760, 296.345],
  ["M9", 241.760, 300.345],
  ["M9", 241.760, 304.345],
  ["M9", 241.760, 308.345],
  ["M9", 241.760, 312.345],
  ["M9", 230.960, 296.345],
  ["M9", 230.960, 300.345],
  ["M9", 230.960, 304.345],
  ["M9", 230.960, 308.345],
  ["M9", 230.960, 312.345],
  ["M9", 295.760, 46.345],
  ["M9", 295.760, 50.345],
  ["M9", 295.760, 54.345],
  ["M9", 295.760, 58.345],
  ["M9", 295.760, 62.345],
  ["M9", 284.960, 46.345],
  ["M9", 284.960, 50.345],
  ["M9", 284.960, 54.345],
  ["M9", 284.960, 58.345],
  ["M9", 284.960, 62.345],
  ["M9", 295.760, 96.345],
  ["M9", 295.760, 100.345],
  ["M9", 295.760, 104.345],
  ["M9", 295.760, 108.345],
  ["M9", 295.760, 112.345],
  ["M9", 284.960, 96.345],
  ["M9", 284.960, 100.345],
  ["M9", 284.960, 104.345],
  ["M9", 284.960, 108.345],
  ["M9", 284.960, 112.345],
  ["M9", 295.760, 146.345],
  ["M9", 295.760, 150.345],
  ["M9", 295.760, 154.345],
  ["M9", 295.760, 158.345],
  ["M9", 295.760, 162.345],
  ["M9", 284.960, 146.345],
  ["M9", 284.960, 150.345],
  ["M9", 284.960, 154.345],
  ["M9", 284.960, 158.345],
  ["M9", 284.960, 162.345],
  ["M9", 295.760, 196.345],
  ["M9", 295.760, 200.345],
  ["M9", 295.760, 204.345],
  ["M9", 295.760, 208.345],
  ["M9", 295.760, 212.345],
  ["M9", 284.960, 196.345],
  ["M9", 284.960, 200.345],
  ["M9", 284.960, 204.345],
  ["M9", 284.960, 208.345],
  ["M9", 284.960, 212.345],
  ["M9", 295.760, 246.345],
  ["M9", 295.760, 250.345],
  ["M9", 295.760, 254.345],
  ["M9", 295.760, 258.345],
  ["M9", 295.760, 262.345],
  ["M9", 284.960, 246.345],
  ["M9", 284.960, 250.345],
  ["M9", 284.960, 254.345],
  ["M9", 284.960, 258.345],
  ["M9", 284.960, 262.345],
  ["M9", 295.760, 296.345],
  ["M9", 295.760, 300.345],
  ["M9", 295.760, 304.345],
  ["M9", 295.760, 308.345],
  ["M9", 295.760, 312.345],
  ["M9", 284.960, 296.345],
  ["M9", 284.960, 300.345],
  ["M9", 284.960, 304.345],
  ["M9", 284.960, 308.345],
  ["M9", 284.960, 312.345],
  ["M9", 338.960, 46.345],
  ["M9", 338.960, 50.345],
  ["M9", 338.960, 54.345],
  ["M9", 338.960, 58.345],
  ["M9", 338.960, 62.345],
  ["M9", 328.659, 46.345],
  ["M9", 328.659, 50.345],
  ["M9", 328.659, 54.345],
  ["M9", 328.659, 58.345],
  ["M9", 328.659, 62.345],
  ["M9", 338.960, 96.345],
  ["M9", 338.960, 100.345],
  ["M9", 338.960, 104.345],
  ["M9", 338.960, 108.345],
  ["M9", 338.960, 112.345],
  ["M9", 328.659, 96.345],
  ["M9", 328.659, 100.345],
  ["M9", 328.659, 104.345],
  ["M9", 328.659, 108.345],
  ["M9", 328.659, 112.345],
  ["M9", 338.960, 146.345],
  ["M9", 338.960, 150.345],
  ["M9", 338.960, 154.345],
  ["M9", 338.960, 158.345],
  ["M9", 338.960, 162.345],
  ["M9", 328.659, 146.345],
  ["M9", 328.659, 150.345],
  ["M9", 328.659, 154.345],
  ["M9", 328.659, 158.345],
  ["M9", 328.659, 162.345],
  ["M9", 338.960, 196.345],
  ["M9", 338.960, 200.345],
  ["M9", 338.960, 204.345],
  ["M9", 338.960, 208.345],
  ["M9", 338.960, 212.345],
  ["M9", 328.659, 196.345],
  ["M9", 328.659, 200.345],
  ["M9", 328.659, 204.345],
  ["M9", 328.659, 208.345],
  ["M9", 328.659, 212.345],
  ["M9", 338.960, 246.345],
  ["M9", 338.960, 250.345],
  ["M9", 338.960, 254.345],
  ["M9", 338.960, 258.345],
  ["M9", 338.960, 262.345],
  ["M9", 328.659, 246.345],
  ["M9", 328.659, 250.345],
  ["M9", 328.659, 254.345],
  ["M9", 328.659, 258.345],
  ["M9", 328.659, 262.345],
  ["M9", 338.960, 296.345],
  ["M9", 338.960, 300.345],
  ["M9", 338.960, 304.345],
  ["M9", 338.960, 308.345],
  ["M9", 338.960, 312.345],
  ["M9", 328.659, 296.345],
  ["M9", 328.659, 300.345],
  ["M9", 328.659, 304.345],
  ["M9", 328.659, 308.345],
  ["M9", 328.659, 312.345],
  ["M9", 392.960, 46.345],
  ["M9", 392.960, 50.345],
  ["M9", 392.960, 54.345],
  ["M9", 392.960, 58.345],
  ["M9", 392.960, 62.345],
  ["M9", 382.160, 46.345],
  ["M9", 382.160, 50.345],
  ["M9", 382.160, 54.345],
  ["M9", 382.160, 58.345],
  ["M9", 382.160, 62.345],
  ["M9", 392.960, 96.345],
  ["M9", 392.960, 100.345],
  ["M9", 392.960, 104.345],
  ["M9", 392.960, 108.345],
  ["M9", 392.960, 112.345],
  ["M9", 382.160, 96.345],
  ["M9", 382.160, 100.345],
  ["M9", 382.160, 104.345],
  ["M9", 382.160, 108.345],
  ["M9", 382.160, 112.345],
  ["M9", 392.960, 146.345],
  ["M9", 392.960, 150.345],
  ["M9", 392.960, 154.345],
  ["M9", 392.960, 158.345],
  ["M9", 392.960, 162.345],
  ["M9", 382.160, 146.345],
  ["M9", 382.160, 150.345],
  ["M9", 382.160, 154.345],
  ["M9", 382.160, 158.345],
  ["M9", 382.160, 162.345],
  ["M9", 392.960, 196.345],
  ["M9", 392.960, 200.345],
  ["M9", 392.960, 204.345],
  ["M9", 392.960, 208.345],
  ["M9", 392.960, 212.345],
  ["M9", 382.160, 196.345],
  ["M9", 382.160, 200.345],
  ["M9", 382.160, 204.345],
  ["M9", 382.160, 208.345],
  ["M9", 382.160, 212.345],
  ["M9", 392.960, 246.345],
  ["M9", 392.960, 250.345],
  ["M9", 392.960, 254.345],
  ["M9", 392.960, 258.345],
  ["M9", 392.960, 262.345],
  ["M9", 382.160, 246.345],
  ["M9", 382.160, 250.345],
  ["M9", 382.160, 254.345],
  ["M9", 382.160, 258.345],
  ["M9", 382.160, 262.345],
  ["M9", 392.960, 296.345],
  ["M9", 392.960, 300.345],
  ["M9", 392.960, 304.345],
  ["M9", 392.960, 308.345],
  ["M9", 392.960, 312.345],
  ["M9", 382.160, 296.345],
  ["M9", 382.160, 300.345],
  ["M9", 382.160, 304.345],
  ["M9", 382.160, 308.345],
  ["M9", 382.160, 312.345],
  ["M9", 446.960, 46.345],
  ["M9", 446.960, 50.345],
  ["M9", 446.960, 54.345],
  ["M9", 446.960, 58.345],
  ["M9", 446.960, 62.345],
  ["M9", 436.160, 46.345],
  ["M9", 436.160, 50.345],
  ["M9", 436.160, 54.345],
  ["M9", 436.160, 58.345],
  ["M9", 436.160, 62.345],
  ["M9", 446.960, 96.345],
  ["M9", 446.960, 100.345],
  ["M9", 446.960, 104.345],
  ["M9", 446.960, 108.345],
  ["M9", 446.960, 112.345],
  ["M9", 436.160, 96.345],
  ["M9", 436.160, 100.345],
  ["M9", 436.160, 104.345],
  ["M9", 436.160, 108.345],
  ["M9", 436.160, 112.345],
  ["M9", 446.960, 146.345],
  ["M9", 446.960, 150.345],
  ["M9", 446.960, 154.345],
  ["M9", 446.960, 158.345],
  ["M9", 446.960, 162.345],
  ["M9", 436.160, 146.345],
  ["M9", 436.160, 150.345],
  ["M9", 436.160, 154.345],
  ["M9", 436.160, 158.345],
  ["M9", 436.160, 162.345],
  ["M9", 446.960, 196.345],
  ["M9", 446.960, 200.345],
  ["M9", 446.960, 204.345],
  ["M9", 446.960, 208.345],
  ["M9", 446.960, 212.345],
  ["M9", 436.160, 196.345],
  ["M9", 436.160, 200.345],
  ["M9", 436.160, 204.345],
  ["M9", 436.160, 208.345],
  ["M9", 436.160, 212.345],
  ["M9", 446.960, 246.345],
  ["M9", 446.960, 250.345],
  ["M9", 446.960, 254.345],
  ["M9", 446.960, 258.345],
  ["M9", 446.960, 262.345],
  ["M9", 436.160, 246.345],
  ["M9", 436.160, 250.345],
  ["M9", 436.160, 254.345],
  ["M9", 436.160, 258.345],
  ["M9", 436.160, 262.345],
  ["M9", 446.960, 296.345],
  ["M9", 446.960, 300.345],
  ["M9", 446.960, 304.345],
  ["M9", 446.960, 308.345],
  ["M9", 446.960, 312.345],
  ["M9", 436.160, 296.345],
  ["M9", 436.160, 300.345],
  ["M9", 436.160, 304.345],
  ["M9", 436.160, 308.345],
  ["M9", 436.160, 312.345],
  ["M9", 490.160, 46.345],
  ["M9", 490.160, 50.345],
  ["M9", 490.160, 54.345],
  ["M9", 490.160, 58.345],
  ["M9", 490.160, 62.345],
  ["M9", 479.360, 46.345],
  ["M9", 479.360, 50.345],
  ["M9", 479.360, 54.345],
  ["M9", 479.360, 58.345],
  ["M9", 479.360, 62.345],
  ["M9", 490.160, 96.345],
  ["M9", 490.160, 100.345],
  ["M9", 490.160, 104.345],
  ["M9", 490.160, 108.345],
  ["M9", 490.160, 112.345],
  ["M9", 479.360, 96.345],
  ["M9", 479.360, 100.345],
  ["M9", 479.360, 104.345],
  ["M9", 479.360, 108.345],
  ["M9", 479.360, 112.345],
  ["M9", 490.160, 146.345],
  ["M9", 490.160, 150.345],
  ["M9", 490.160, 154.345],
  ["M9", 490.160, 158.345],
  ["M9", 490.160, 162.345],
  ["M9", 479.360, 146.345],
  ["M9", 479.360, 150.345],
  ["M9", 479.360, 154.345],
  ["M9", 479.360, 158.345],
  ["M9", 479.360, 162.345],
  ["M9", 490.160, 196.345],
  ["M9", 490.160, 200.345],
  ["M9", 490.160, 204.345],
  ["M9", 490.160, 208.345],
  ["M9", 490.160, 212.345],
  ["M9", 479.360, 196.345],
  ["M9", 479.360, 200.345],
  ["M9", 479.360, 204.345],
  ["M9", 479.360, 208.345],
  ["M9", 479.360, 212.345],
  ["M9", 490.160, 246.345],
  ["M9", 490.160, 250.345],
  ["M9", 490.160, 254.345],
  ["M9", 490.160, 258.345],
  ["M9", 490.160, 262.345],
  ["M9", 479.360, 246.345],
  ["M9", 479.360, 250.345],
  ["M9", 479.360, 254.345],
  ["M9", 479.360, 258.345],
  ["M9", 479.360, 262.345],
  ["M9", 490.160, 296.345],
  ["M9", 490.160, 300.345],
  ["M9", 490.160, 304.345],
  ["M9", 490.160, 308.345],
  ["M9", 490.160, 312.345],
  ["M9", 479.360, 296.345],
  ["M9", 479.360, 300.345],
  ["M9", 479.360, 304.345],
  ["M9", 479.360, 308.345],
  ["M9", 479.360, 312.345]
]
