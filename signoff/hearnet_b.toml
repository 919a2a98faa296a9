# Hear-Net B: the patched design of release 1.1 in its own floorplan at about 1.3:1

include = "signoff/hearnet_b.limits.toml"
design = "build/eco/design.json"

[vars]
flow = "build/b/eco_flow"
synth = "build/eco/synth"

[files]
synth = "$synth/hearnet.v"
def = "$flow/7_route.def"
gds = "$flow/hearnet.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hearnet_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hearnet_shift.sdc"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk_ring tree to the clk_line tree"

# Crossings between clk_line and clk_ring, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_toggle", "u_ring_node.req_toggle"]
reason = "request and acknowledge toggles, each through a two-stage hn_sync and then a third register (req_late, ack_late) ahead of the edge compare"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.line_up", "u_ring_node.ring_up"]
reason = "each side's up level, through a two-stage hn_sync on the other side (u_ring_node.u_line_up_sync, u_regs.u_ring_up_sync) reset by that side's own reset. The copy takes two stages and the toggle it guards three, so the other side's reset is seen no later than the toggle change it causes. On the line side the copy of ring_up only gates the taking of a request and, while it reads down, sets req_seen and ack_toggle to the request toggle's copy; on the ring side the copy of line_up gates the launch of a request and the taking of an acknowledge and, while it reads down, holds req_toggle at 0, sets ack_seen to the acknowledge toggle's copy and answers a pending access not ready"

[[crossing]]
scheme = "reset"
from = ["rst_line_n"]
to = ["u_rst_line_sync.sync_meta", "u_rst_line_sync.sync_out"]
reason = "outside reset pin, asserted asynchronously and released through the line reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst_ring_sync.sync_meta", "u_rst_ring_sync.sync_out"]
reason = "outside reset pin, asserted asynchronously and released through the ring reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_status"]
to = ["u_ring_node.response_data", "u_ring_node.response_status"]
reason = "answer held on the line side until the ring side sees the acknowledge toggle through its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_addr", "u_ring_node.req_wdata", "u_ring_node.req_write"]
to = ["u_regs.cmd_addr", "u_regs.cmd_low", "u_regs.cmd_thresh", "u_regs.cmd_write"]
reason = "request held on the ring side until the line side takes it on the request toggle's synchroniser output"

# Registers whose names in the RTL do not pair with the netlist's
[[retimed]]
registers = ["u_ring_node.stage_data", "u_ring_node.stage_frame", "u_ring_node.stage_fill", "u_ring_node.hop", "u_ring_node.opcode"]
reason = "the ring node's delay line: the RTL comparison numbers its arrays stage_data, stage_frame and stage_fill, declared [2:14], from 0 and takes two stage_data entries under the names of the hop and opcode nets that they drive, while synthesis keeps every one of these registers under its declared stage number, so the names do not pair. Only these registers are listed: the crossing's handshake and synchroniser registers pair by name"

# Counters that hold at 0xFFFF
# Run saturate plays 3.3 million line cycles, about five minutes for each start at gate level, so
# it stands as a bench of its own: bench, coverage and mutants take it, the gate-level runs don't.
[[extra_bench]]
top = "hearnet_tb"
files = ["build/eco/src/tb/hearnet_tb.sv"]
plusargs = ["+test=saturate +cases=build/eco/src/tests/cases"]
