include = ["signoff/neq_top.limits.toml", "signoff/neq_top.bumps.toml"]
design = "designs/neq_top.json"

[files]
synth = "build/eco2/neq_top/synth.v"
odb = "build/eco2/neq_top/final.odb"
gds = "build/eco2/neq_top/final.gds"

[frozen]
start = "build/base/build/eco1/neq_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_12200_", "_12201_"]
reason = "the functional ECO on release 1.2 removes the two gates of the changed cone that no longer drive anything"

[[mode]]
name = "func"
sdc = ["constraints/neq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/neq_top.shift.sdc"]

[[timing.port]]
name = "map_ready"
modes = ["func"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.385]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[macro]]
name = "neq_lane"
lef = "build/eco2/neq_lane/neq_lane.lef"
gds = "build/eco2/neq_lane/final.gds"
lib = { SS = "build/eco2/neq_lane/neq_lane_SS.lib", TT = "build/eco2/neq_lane/neq_lane_TT.lib", FF = "build/eco2/neq_lane/neq_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "plain flops are swapped for SDFHx1 after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] tells a transfer from IDLE and BUSY"

[[crossing]]
scheme = "reset"
from = ["line_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous, and each enters the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan_en at 0 deselects every SI pin in functional mode, the lanes' included, so no register captures scan_in; the constraints leave these ports out of this mode, and shift mode times them at its 10 ns period"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_toggle", "u_cdc.acknowledge_toggle", "u_cdc.line_ready", "u_line_reset.g_stretch.hold_done", "u_fab_reset.u_pad_sync.second_stage"]
reason = "toggles of the register command and each domain's synchronized reset, each through neq_sync into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_opcode", "u_cdc.held_fields", "u_cdc.held_data", "u_cdc.line_result"]
reason = "command fields and the read result are held from their toggle until the other side has seen it through neq_sync"
