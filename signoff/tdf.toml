# ----------------------------------------------------------------------------
# tdf.toml : sign-off configuration of block tdf
# ----------------------------------------------------------------------------

include = "signoff/tdf.limits.toml"
design  = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/tdf/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/tdf/$variant/6_final.odb"
gds   = "build/flow/results/asap7/tdf/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The project's own 256x128 RAM. Its timing is derived from the kit's fakeram
# figures and is an estimate.
[[macro]]
name  = "fakeram7_256x128"
lef   = "views/fakeram7_256x128.lef"
lib   = { slow = "views/fakeram7_256x128_ss.lib", typical = "views/fakeram7_256x128_tt.lib", fast = "views/fakeram7_256x128_ff.lib" }
model = ["views/fakeram7_256x128.v"]

# The kit's 256x32 RAM with its LEF and corner views scaled as for the 256x128
[[macro]]
name  = "fakeram7_256x32"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib   = { slow = "views/fakeram7_256x32_ss.lib", typical = "views/fakeram7_256x32_tt.lib", fast = "views/fakeram7_256x32_ff.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/tdf.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/tdf.sdc"]

# ----------------------------------------------------------------------------
# Port budgets outside the specification's modes
# ----------------------------------------------------------------------------

# In func the scan ports carry no data and keep the south-edge budget. In
# shift every functional port keeps its functional budget, of which 450 ps
# (the notch edges) is the least.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.615]
output_ns = [0.0, 0.615]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_arsize", "m_axi_arburst"]
reason = "every read is an INCR burst of 64-byte beats, so ARSIZE and ARBURST never change"

[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason = "reads start on a 64-byte line, so the six low address bits are zero"

[[allow]]
what   = "constant_output"
names  = ["m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "a read is at most four beats, so ARLEN is 0 to 3"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rlast"]
reason = "the tracker counts the beats of each read from its own ARLEN, so RLAST carries nothing new"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rresp[0]"]
reason = "SLVERR and DECERR both set RRESP[1]; no exclusive read is issued, so EXOKAY never arrives"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1"]
reason = "the core reset is synchronized by two flops in the clk domain and used as a synchronous reset"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.stage1"]
reason = "the ring reset is synchronized by two flops in the ring_clk domain and used as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from   = ["core_ready", "u_register_ring.request", "u_register_ring.drain_acknowledge", "u_register_ring.u_bridge.acknowledge", "u_register_ring.u_bridge.drain_request"]
reason = "request and acknowledge levels of the bridge's two four-phase handshakes, and the core's ready level, each through a sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.config_base", "u_register_ring.config_enable", "u_register_ring.config_log2size", "u_register_ring.config_lowwater", "u_register_ring.config_start", "u_register_ring.queue_select", "u_register_ring.request_kind", "u_register_ring.request_write", "u_register_ring.request_select", "u_register_ring.request_command", "u_register_ring.request_clear"]
reason = "held by the ring node from request to acknowledge; the core side loads them once it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.drain_hold"]
reason = "held by the ring node while it acknowledges the drain request; the core side loads it once it sees the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.u_bridge.answer_readback", "u_register_ring.u_bridge.answer_data", "u_register_ring.u_bridge.answer_status"]
reason = "held by the core side from its acknowledge until the request falls; the ring node loads them once it sees the synchronized acknowledge"
