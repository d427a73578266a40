include = ["signoff/pcs_top.limits.toml", "signoff/pcs_top.sources.toml"]
design = "designs/pcs_top.json"
# The top's layout checks read all eight lanes, so every tool gets three
# times its usual time.
patience = 3

[files]
synth = "build/pcs_top/1_synth.v"
odb = "build/pcs_top/6_final.odb"
gds = "build/pcs_top/6_final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# The lane is hardened once and placed eight times. Its views come from its
# own build.
[[macro]]
name = "pcs_lane"
lef = "build/pcs_lane/pcs_lane.lef"
gds = "build/pcs_lane/6_final.gds"
lib = { SS = "build/pcs_lane/pcs_lane_SS.lib", TT = "build/pcs_lane/pcs_lane_TT.lib", FF = "build/pcs_lane/pcs_lane_FF.lib", SS_shift = "build/pcs_lane/pcs_lane_shift_SS.lib", TT_shift = "build/pcs_lane/pcs_lane_shift_TT.lib", FF_shift = "build/pcs_lane/pcs_lane_shift_FF.lib" }

# CORNERS
# Shift mode times the lanes by views written from the lane's shift SDC, so it
# has corners of its own. They read the same cell libraries as the kit's.
[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[[corner]]
name = "SS_shift"
role = "slow"
lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*"]

[[corner]]
name = "TT_shift"
role = "typical"
lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*"]

[[corner]]
name = "FF_shift"
role = "fast"
lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2*"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/pcs_top_func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pcs_top_shift.sdc"]
corners = ["SS_shift", "TT_shift", "FF_shift"]

# SHIFT
# The functional clocks still run in shift and clock the controllers' own
# capture flops, so they keep their functional uncertainty there.
[[timing.clock]]
name = "core_clk"
period_ns = 0.9697
uncertainty_ns = [0.008, 0.0291]
modes = ["shift"]

[[timing.clock]]
name = "rx_clk*"
period_ns = 3.1027
uncertainty_ns = [0.008, 0.0931]
modes = ["shift"]

[[timing.clock]]
name = "ring_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]
modes = ["shift"]

# In shift the tester drives and samples every data port on scan_clk.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
modes = ["shift"]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_q*", "u_reg_endpoint.ack_q*", "core_rst_n_sync*"]
reason = "four-phase register request and acknowledge between the top's ring node and its core registers, and the node's view of the core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write_q*", "u_ring_node.addr_q*", "u_ring_node.data_q*", "u_reg_endpoint.rdata_q*", "u_reg_endpoint.error_q*"]
reason = "address, write data and response are held while the request or acknowledge is high and are used only after its synchronized edge"

[[crossing]]
scheme = "other"
from = ["rx_rst*_n", "core_rst_n", "ring_rst_n"]
to = ["u_lane*.rx_rst_n", "u_lane*.core_rst_n", "u_lane*.ring_rst_n"]
reason = "each lane releases its resets through its own pcs_reset_sync, which the lane's configuration checks"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["u_lane*.scan_in*"]
modes = ["func"]
reason = "the top's chain segments end on the lanes' scan inputs, which the lanes' views time on their own clocks; in func mode scan_en holds every lane flop on its functional input, so these pins are never read"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "domain resets assert asynchronously and are released through pcs_reset_sync, which is not scanned and keeps its structure in shift"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test controls, held for the whole of each mode; the controllers synchronize the fall of scan_en themselves"

# SCAN
# The top's chain segments are stitched by placement onto the lanes' scan
# inputs, which the synthesized netlist leaves tied. With scan_en at 0 every
# lane flop takes its functional input, so those pins are never read and are
# held at 0 in the comparison.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "each chain segment ends in a lockup latch, so that the next segment can shift on the same edge"

[[allow]]
what = "unread_input"
names = ["reg_req_addr[0]", "reg_req_addr[1]"]
reason = "registers are 32-bit words, so the two lowest byte-address bits select nothing (interface specification, host register port)"

[power]
workload = "test=workload"
