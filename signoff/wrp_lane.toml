include = "signoff/wrp_lane.limits.toml"
design = "designs/wrp_lane.json"

[files]
synth = "build/wrp_lane/synth/synth.v"
def = "build/wrp_lane/final/wrp_lane.def"
gds = "build/wrp_lane/final/wrp_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/wrp_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wrp_lane.shift.sdc"]

# Port budgets: the top keeps 75% of the period on every lane port. Scan ports have the top's
# own budgets, since they run straight to its scan ports.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
input_pct = [0, 75]
output_pct = [0, 75]

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# the mesh store, and the bank SRAM of the top's testbench around the lane
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and both chains are put in by the layout flow; the RTL only declares the ports"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the top bypasses its reset synchronizer, so the tester's reset reaches every clear pin directly while the shift clock is stopped"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the lane has no reset synchronizer or test mux of its own; scan_mode is a port so that every lane copy and the top carry the same test interface"
