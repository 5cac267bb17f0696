include = "signoff/neq_lane.limits.toml"
design = "designs/neq_lane.json"

[files]
synth = "build/eco2/neq_lane/synth.v"
odb = "build/eco2/neq_lane/final.odb"
gds = "build/eco2/neq_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/neq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/neq_lane.shift.sdc"]

# the lane's own split of the top's cycle
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "plain flops are swapped for SDFHx1 after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[126]", "cfg_wdata[127]"]
reason = "an SRAM row holds nine 14-bit weights in bits 125:0, and the lane writes bits 127:126 as zero"
