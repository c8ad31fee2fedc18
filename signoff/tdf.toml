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

[[macro]]
name = "fakeram7_256x32"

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
