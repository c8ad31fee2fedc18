# ============================================================================
# eco.tcl : slew, setup and hold repair on a routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_source.odb 6_eco_source.sdc
source $::env(TDF_ROOT)/flow/layer_rc.tcl
source $::env(TDF_ROOT)/flow/lib.tcl
source $::env(TDF_ROOT)/flow/eco_lib.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

proc tdf_extract {name} {
    if {![info exists ::tdf_rcx_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::tdf_rcx_corner X
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    # Once for each corner, as sign-off reads it
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

proc tdf_report {stage} {
    puts "eco: $stage"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    foreach corner $::env(CORNERS) {
        puts "eco: $stage, hold at $corner"
        report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
    }
    puts "eco: $stage, [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells and connections as routed, so that only new and resized cells are
# legalized and only the nets whose pins changed are rerouted
remove_fillers
tdf_snapshot $block

# The routing layers and capacities of the flow's global routing, stated
# again rather than taken on trust from the database
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

tdf_buffer_ports $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]

# The timer reads the parasitics once the netlist edits above are made: with
# estimated parasitics loaded first, repair_design stopped (EST-0104) in a
# trial on a global-route database
tdf_extract 6_eco_before
tdf_report before

repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(TDF_ECO_SETUP_MARGIN) -verbose
# As after the tree (flow/clock.tcl), hold repair may use the HB delay cells
# that the platform's *xp* pattern bars. They are freed for it alone: freed
# before repair_design on run r7e, an HB1xp67 became a 107 um wire repeater
# and broke the slew and capacitance limits after routing.
foreach cell [get_lib_cells */HB*] { unset_dont_use $cell }
repair_timing -hold -hold_margin $::env(TDF_ECO_HOLD_MARGIN) -verbose

set changed [tdf_legalize_changed $block]
puts "eco: [llength $changed] cells added or resized"

# The router keeps a net's old wire unless it is destroyed
lassign [tdf_destroy_stale $block $changed] stale destroyed
puts "eco: $destroyed wires destroyed"
global_route -end_incremental
tdf_route_unrouted $block

# ----------------------------------------------------------------------------
# Hand-over to the routing session
# ----------------------------------------------------------------------------

# The router runs in a session of its own (flow/eco_route.tcl): in this one,
# with the timer's three corners of parasitics loaded beside it, it passed
# the machine's 47 GB and was stopped by the kernel on run r7e
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_placed.sdc
