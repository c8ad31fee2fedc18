# ----------------------------------------------------------------------------
# tdf.limits.toml : limits of the tdf specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 128000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x128 = 4.0
macro_mw.fakeram7_256x32  = 1.2

[timing]
max_delay_ns = 1.12

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.12
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

# ----------------------------------------------------------------------------
# Clock and reset inputs
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "clk"
modes   = ["func", "shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name    = "ring_clk"
modes   = ["func", "shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name    = "*rst_n"
modes   = ["func", "shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# South edge: host reads, doorbells, register ring
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "m_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.615]
output_ns = [0.0, 0.615]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "db_*"
modes     = ["func"]
input_ns  = [0.0, 0.615]
output_ns = [0.0, 0.615]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 1.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 1.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# West edge: descriptor lanes
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "lane*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Notch edges: scheduler picks and queue status
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "pick_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "qstat_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_desc_per_kcycle"
min    = 2000

[[goal]]
figure = "die_area_um2"
max    = 136427
