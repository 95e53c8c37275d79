include = "signoff/wrp_top_eco.limits.toml"
name = "wrp_top_eco"
design = "build/eco/design.json"

[files]
synth = "build/wrp_top_eco/synth/synth.v"
def = "build/wrp_top_eco/final/wrp_top.def"
gds = "build/wrp_top_eco/final/wrp_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/wrp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wrp_top.shift.sdc"]

# the late change: no gather wait over 8 cycles on the worst legal meshes of the workload
[[goal]]
figure = "bench_max_gather_wait"
max = 8

# The ECO starts from the frozen routed top and keeps its ports, pins, outline, lanes, SRAMs,
# registers, clock tree and every cell but the arbiters in place. Each bank's arbiter cells,
# under its instance's name, go, and the change's cells stand in the rooms held for them; the
# spares that its registers and gates take keep their places. The ECO record lists each cell
# that went or came, and fails on a frozen cell that moved.
[frozen]
start = "build/wrp_top/final/wrp_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_bank_field.g_bank*.u_bank.u_arbiter.*", "spare_*",
  "rebuffer13929", "rebuffer13932", "rebuffer13938", "rebuffer13942", "rebuffer13947",
  "rebuffer13951", "rebuffer14091", "rebuffer14093", "rebuffer14116", "rebuffer14243"]
reason = "the late change replaces each bank's arbiter between its kept request and winner nets, with the ten buffers that the frozen layout's repair put on nets inside those arbiters (named in the ECO stage's edit list of the frozen layout of run 029), and its registers take spare flops whose tie cells go"

# source banks and near line buffers; the lane's mesh store sits inside each lane
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "wrp_lane"
lef = "build/wrp_lane/views/wrp_lane.lef"
gds = "build/wrp_lane/final/wrp_lane.gds"
lib = { slow = "build/wrp_lane/views/wrp_lane_slow.lib", typical = "build/wrp_lane/views/wrp_lane_typ.lib", fast = "build/wrp_lane/views/wrp_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops and its eight chains are put in by the layout flow, and the RTL ties their outputs low"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_mcu.request", "u_reg_core.ack"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_mcu.held_write", "u_reg_mcu.held_addr", "u_reg_mcu.held_wdata", "u_reg_block.rdata"]
reason = "held stable by the handshake, and taken only under a clock gate that the synchronized request or acknowledge opens"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "mcu_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through a reset synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_mcu_reset.stage2"]
modes = ["func"]
reason = "each domain's synchronized reset is brought into the other domain as a synchronous clear"

[[crossing]]
scheme = "other"
from = ["rst_n", "mcu_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are bypassed, so the tester's reset ports reach every clear pin and the other domain's synchronizers directly while the shift clock is stopped"
