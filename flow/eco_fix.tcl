# ============================================================================
# eco_fix.tcl : grid, notch strip, slew and clock repair on a routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_source.odb 6_eco_source.sdc
source $::env(TDF_ROOT)/flow/layer_rc.tcl
source $::env(TDF_ROOT)/flow/lib.tcl
source $::env(TDF_ROOT)/flow/eco_lib.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc tdf_report {stage} {
    tdf_eco_report eco_fix $stage
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Rebuilt from flow/pdn.tcl, whose RAM via stacks now stop at four cuts a
# row: at seven, their M7 landing was 0.716 um wide against the 0.64 um of
# rule M7.W.2, and at five their M5 landing of 0.480 um broke rule M5.W.3.
# The new stacks lie inside the old ones, so no signal wire comes nearer to
# a supply shape.
pdngen -ripup
source $::env(TDF_ROOT)/flow/pdn.tcl
pdngen

# ----------------------------------------------------------------------------
# Notch strip
# ----------------------------------------------------------------------------

tdf_notch_strip_keepout $block
set strip_nets {}
set channel [open $::env(RESULTS_DIR)/6_eco_strip_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_fix: strip net $name is not in the database"
    }
    lappend strip_nets $net
}
close $channel
puts "eco_fix: [llength $strip_nets] nets have wiring beyond the core at the notch"

# ----------------------------------------------------------------------------
# Placement and connections as routed
# ----------------------------------------------------------------------------

remove_fillers
tdf_snapshot $block

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

tdf_read_source_spef
tdf_report before

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

tdf_clock_edits
tdf_report "clock edits"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

tdf_repair $::env(TDF_ECO_SETUP_MARGIN) $::env(TDF_ECO_HOLD_MARGIN)
tdf_report after

# ----------------------------------------------------------------------------
# Legalization of the new and resized cells
# ----------------------------------------------------------------------------

set changed [tdf_legalize_changed $block]
puts "eco_fix: [llength $changed] cells added or resized"

# ----------------------------------------------------------------------------
# Wires to route again
# ----------------------------------------------------------------------------

set strip_names {}
foreach net $strip_nets {
    lappend strip_names [$net getName]
}
lassign [tdf_destroy_stale $block $changed $strip_names] stale destroyed
puts "eco_fix: $stale nets to route, $destroyed wires destroyed"
global_route -end_incremental
tdf_route_unrouted $block

orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_placed.sdc
