# ============================================================================
# config.mk : OpenROAD flow settings for block tdf
# ============================================================================

export DESIGN_NAME     = tdf
export DESIGN_NICKNAME = tdf
export PLATFORM        = asap7

TDF_FLOW = $(TDF_ROOT)/flow
RAM_WIDE     = $(TDF_ROOT)/views/fakeram7_256x128
RAM_LINK     = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
RAM_LINK_LIB = $(TDF_ROOT)/views/fakeram7_256x32

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------

export VERILOG_FILES   = $(TDF_RTL)
export SDC_FILE        = $(TDF_FLOW)/tdf.sdc
export TDF_SDC         = $(TDF_FLOW)/tdf.sdc
export ADDITIONAL_LEFS = $(RAM_WIDE).lef $(RAM_LINK)
export ADDITIONAL_LIBS = $(RAM_WIDE)_ss.lib $(RAM_LINK_LIB)_ss.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1120
export SYNTH_CANONICALIZE_TCL  = $(TDF_FLOW)/synth_names.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_WIDE)_ss.lib $(RAM_LINK_LIB)_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_WIDE)_ff.lib $(RAM_LINK_LIB)_ff.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export TDF_UTILIZATION     = 48
# Fixed at RTL freeze from the measured area (doc/plan.rst, section 8.1)
export TDF_SIDE            = 369.36
export PRE_FLOORPLAN_TCL   = $(TDF_FLOW)/outline.tcl
export FOOTPRINT_TCL       = $(TDF_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(TDF_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TDF_FLOW)/macros.tcl
export TAPCELL_TCL         = $(TDF_FLOW)/tapcell.tcl
export PDN_TCL             = $(TDF_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(TDF_FLOW)/grid_check.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Routability-driven placement ran eight rounds at 21% of tiles overflowed,
# a minute and a half each, without improving. Congestion is judged at
# global route instead. The cells take 19,800 um2 of the 66,200 um2 that the
# RAMs and the notch leave free (run r4), so 0.50 fills about 60% of that
# room and packs the logic towards the inner corner. At 0.35 (run r5) the
# pool's read multiplexers spread west of the south leg, 159 nets then
# crossed the leg at the height of the gap between its stacked RAMs (25 at
# 0.50), and global routing still had 197 tracks of overflow in that gap
# after 30 iterations.
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(TDF_FLOW)/scan_stitch.tcl

# The router's first pass on run r1 left 43,066 violations, 26,000 of them on
# M2 (end-of-line keep-outs, shorts, spacing), where the cells' pins are
# reached. A free site each side of every cell gives each pin room for its
# M2 access; the core has the room (37% used after routing).
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_DETAIL_PLACE_TCL  = $(TDF_FLOW)/supplies.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One strong buffer throughout keeps the insertion delay near 300 ps
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TDF_FLOW)/clock_tree.tcl
export POST_CTS_TCL           = $(TDF_FLOW)/clock.tcl
export HOLD_SLACK_MARGIN      = 10
# Run r5d50 had 43 pins over the 0.32 ns slew limit at SS after routing (worst
# 0.380 ns) where every repair before it had judged them within the limit
# from placement and global-route parasitics. The flow's repairs keep 10% of
# the slew and capacitance limits free for what routing adds.
export SLEW_MARGIN            = 10
export CAP_MARGIN             = 10
export SETUP_SLACK_MARGIN     = 0

# ----------------------------------------------------------------------------
# Routing and reports
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(TDF_FLOW)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TDF_FLOW)/detail_route.tcl
# The repair after global routing adds buffers without supply connections
# (1,266 supply pins on run r3's global-route database)
export POST_GLOBAL_ROUTE_TCL = $(TDF_FLOW)/supplies.tcl
# Setup fell from no miss at the tree to -124.6 ps after routing on run r1,
# which had no repair after global routing. Repair now runs there, on the
# global routes' parasitics.
export SKIP_INCREMENTAL_REPAIR = 0

# On run r3 the router's passes took 56, 81, 46, 24 and 7 minutes at
# thirteen threads and brought 39,600 violations down to 26 by the sixth
# pass; the next nine passes removed none. Twelve passes leave room for
# that, and what stays is left to an ECO stage rather than 50 more passes.
export DETAILED_ROUTE_END_ITERATION = 11
# A report after every pass, so that the first pass's violations can be
# mapped. These arguments replace the flow's own, which add nothing else here.
export DETAILED_ROUTE_ARGS = -droute_end_iter 11 -drc_report_iter_step 1
export GDS_ALLOW_EMPTY      = fakeram.*
export PRE_FINAL_REPORT_TCL = $(TDF_FLOW)/final_report.tcl

# The flow's metric reports take about two minutes a stage at this size. The
# figures that are needed come from scripts/report_timing.tcl.
export SKIP_REPORT_METRICS  = 1

# ----------------------------------------------------------------------------
# Hook dependencies
# ----------------------------------------------------------------------------

# The flow tracks some hooks itself. These rebuild a stage when another of
# its hooks changes.
TDF_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(TDF_RESULTS)/1_1_yosys_canonicalize.rtlil: $(TDF_FLOW)/synth_names.tcl
$(TDF_RESULTS)/2_1_floorplan.odb: $(TDF_FLOW)/lib.tcl $(TDF_FLOW)/outline.tcl $(TDF_FLOW)/scan_swap.tcl
$(TDF_RESULTS)/2_4_floorplan_pdn.odb: $(TDF_FLOW)/grid_check.tcl
$(TDF_RESULTS)/3_3_place_gp.odb: $(TDF_FLOW)/scan_stitch.tcl
$(TDF_RESULTS)/3_5_place_dp.odb: $(TDF_FLOW)/supplies.tcl
$(TDF_RESULTS)/4_1_cts.odb: $(TDF_FLOW)/clock_tree.tcl $(TDF_FLOW)/clock.tcl $(TDF_FLOW)/clock_balance.tcl
$(TDF_RESULTS)/5_1_grt.odb: $(TDF_FLOW)/global_route.tcl
$(TDF_RESULTS)/5_2_route.odb: $(TDF_FLOW)/detail_route.tcl $(TDF_FLOW)/eco_lib.tcl
