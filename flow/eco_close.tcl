# ============================================================================
# eco_close.tcl : the closing repair of a routed run from the sources
# ============================================================================

# One session for what the runs r7e, r7w and r7y repaired in three: port
# buffers, clock edits, slew and capacitance, setup, hold and setup again by
# Vt swaps, on the source run's own extracted parasitics.
# The grid and the notch strip need no repair, since the floorplan builds
# them (flow/pdn.tcl, flow/tapcell.tcl). flow/eco_route.tcl then routes the
# changed nets (Makefile, ECO_CLOSE_KEEP_WIRES).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_source.odb 6_eco_source.sdc
source $::env(TDF_ROOT)/flow/layer_rc.tcl
source $::env(TDF_ROOT)/flow/lib.tcl
source $::env(TDF_ROOT)/flow/eco_lib.tcl
source $::env(TDF_ROOT)/flow/eco_hold.tcl
source $::env(TDF_ROOT)/flow/eco_clock.tcl
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc tdf_report {stage} {
    tdf_eco_report eco_close $stage
}

remove_fillers
tdf_snapshot $block

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# An output port whose net also feeds logic, or is driven by anything but a
# buffer or a tie cell, gets a buffer of its own beside its pin
tdf_buffer_ports $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]

# The source run's own SPEF, read once the ports are buffered
tdf_read_source_spef
tdf_report before

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The edits follow this run's own tree. The fixed list of run r7y
# (tdf_clock_edits) names sinks of run r7's tree.
puts "eco_close: [tdf_split_slow_leaves 58] clock leaves split"
puts "eco_close: [tdf_scan_ends $block 16 16 20] scan chain ends moved"
puts "eco_close: [tdf_port_register_leaves $block 10 15] port registers moved to other leaves"
tdf_report "clock edits"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

tdf_repair $::env(TDF_ECO_SETUP_MARGIN) $::env(TDF_ECO_HOLD_MARGIN)
tdf_report "after repair"
# Routed again, nets come out a little longer or shorter: on run r12c 45
# load pins at SS went over the 320 ps limit that the repair session had
# left clear. The leftovers are judged against 300 ps here.
set_max_transition 300 [current_design]
puts "eco_close: [tdf_slew_leftovers $::env(RESULTS_DIR)/6_eco_slew.rpt] buffers for slew left by repair"
set_max_transition 320 [current_design]

# Hold buffers lengthen setup paths; Vt swaps win it back without moving a
# cell (flow/eco_vt.tcl, run r7w)
# The margin is in ps, the timer's unit here, whatever flow/eco_lib.tcl's
# comment on tdf_vt_swap says. Before commit 34b9d7b it was divided by 1,000
# as if the unit were ns, so that only paths below 0.005 ps were swapped.
set swaps [tdf_vt_swap $::env(TDF_ECO_SETUP_MARGIN) $::env(RESULTS_DIR)/6_eco_vt_paths.rpt]
puts "eco_close: $swaps cells swapped to SLVT"
tdf_report "after Vt swaps"

# Hold endpoints that the repair left below the margin, and any that the
# swaps made, get delay cells in front of their pins. The split nets lose
# their extracted wire until routed, so the figures here read a few ps low.
puts "eco_close: [tdf_hold_leftovers $::env(TDF_ECO_HOLD_MARGIN)] delay cells for hold left by repair"
tdf_report after

# ----------------------------------------------------------------------------
# Legalization and the wires to route again
# ----------------------------------------------------------------------------

set changed [tdf_legalize_changed $block]
puts "eco_close: [llength $changed] cells added or resized"
lassign [tdf_destroy_stale $block $changed] stale destroyed
puts "eco_close: $stale nets to route, $destroyed wires destroyed"
global_route -end_incremental
tdf_route_unrouted $block

orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_placed.sdc
