# Modes, ports, memories, crossings and scan of the block, shared by the frozen block and its ECOs

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ifs_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ifs_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifs_shift.sdc"]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Scan ports: their own budget in shift, the core channels' budget where the SI pins are timed at 1 GHz
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Functional ports in shift keep their functional budgets
[[timing.port]]
name = ["c0_*", "c1_*", "c2_*", "c3_*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# Memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Register handshake between reg_clk and clk
# Synthesis names the launching flops of the request and acknowledge after the synchronizers' inputs.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_sync_xreq.d"]
reason = "request of the four-phase register handshake, reg_clk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_sync_xack.d"]
reason = "acknowledge of the four-phase register handshake, clk to reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_we_q", "u_bridge.hold_addr_q", "u_bridge.hold_wdata_q"]
reason = "access held in reg_clk from before the request rises until the acknowledge returns; clk loads it only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_rdata_q"]
reason = "read data held in clk from before the acknowledge rises until the request falls; reg_clk loads it only once the synchronized acknowledge is high"

# Each domain's reset level into the other half of the bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_clk.stage2_n", "u_reset_reg.stage2_n"]
reason = "the reset of one domain also resets the other half of the register handshake, through a two-flop synchronizer"

# Asynchronous reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "por_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous pins, each taken only by a two-flop reset synchronizer of its domain"

# Scan, stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones before the floorplan, and the chains are stitched by location after global placement"
