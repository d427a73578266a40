include = "signoff/pcs_lane.limits.toml"
design = "designs/pcs_lane.json"

[files]
synth = "build/pcs_lane/1_synth.v"
odb = "build/pcs_lane/6_final.odb"
gds = "build/pcs_lane/6_final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/pcs_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pcs_lane_shift.sdc"]

# SHIFT
# The functional clocks still run in shift and clock the controllers' own
# capture flops, so they keep their functional uncertainty there.
[[timing.clock]]
name = "core_clk"
period_ns = 0.9697
uncertainty_ns = [0.008, 0.0291]
modes = ["shift"]

[[timing.clock]]
name = "rx_clk"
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

# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# PHY words reach the lane pins through the top's short south channel, which
# adds up to 20 ps to the PHY's window on either side.
[[timing.port]]
name = "phy*"
input_ns = [0.18, 1.42]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
modes = ["func"]

# Output and status feed the top's input registers in the band above the lane.
[[timing.port]]
name = "out_*"
output_ns = [-0.03, 0.40]
load_ff = 4
modes = ["func"]

[[timing.port]]
name = "stat_*"
output_ns = [-0.03, 0.40]
load_ff = 4
modes = ["func"]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
modes = ["func"]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 4.0]
load_ff = 4
modes = ["func"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_buffer_write.write_pointer_gray_q*", "u_core.u_buffer_read.read_pointer*"]
reason = "elastic buffer pointers in Gray code, one bit changes per entry while the other side uses them; after a core reset the read pointer is cleared only once the rx side has seen the flush request and ignores it, and the core side takes the write pointer only once the rx side reports the flush done, a cycle after its pointer is 0; an rx reset holds the core side's copy of the write pointer at 0 from before the pointer's jump reaches it until after the rx reset; the top Gray bit equals the binary pointer's, so synthesis keeps one register for both; each bus is bounded to 970 ps"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_lock_monitor.lock_q*", "u_rx.u_ber_monitor.hi_ber_q*", "u_rx.los_q*"]
reason = "lock, hi_ber and loss of signal are levels that the core side reads as status"

[[crossing]]
scheme = "synchroniser"
from = ["rx_rst_n_sync*", "core_rst_n_sync*"]
reason = "the core side sees the rx side's synchronized reset as a level that clears its read side, and the ring node sees both as levels to answer for a domain in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_buffer_read.flush_request*", "u_rx.flush_seen_q*", "u_rx.flush_done_q*"]
reason = "buffer flush request and its seen and done echoes are levels that change once per handshake and are each read through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.reg_req*", "u_core.reg_req*", "u_rx.u_reg_endpoint.ack_q*", "u_core.u_registers.u_endpoint.ack_q*"]
reason = "four-phase register request and acknowledge between the ring node and each domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write_q*", "u_ring_node.addr_q*", "u_ring_node.data_q*", "u_rx.u_reg_endpoint.rdata_q*", "u_rx.u_reg_endpoint.error_q*", "u_core.u_registers.u_endpoint.rdata_q*", "u_core.u_registers.u_endpoint.error_q*"]
reason = "address, write data and response are held while the request or acknowledge is high and are used only after its synchronized edge"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n", "ring_rst_n"]
reason = "domain resets assert asynchronously and are released through pcs_reset_sync, which is not scanned and keeps its structure in shift"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "ring target number, tied at the top"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test controls, held for the whole of each mode; the controllers synchronize the fall of scan_en themselves"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "each chain ends in a lockup latch, so that the next segment at the top can shift on the same edge"

[power]
workload = "test=workload"
