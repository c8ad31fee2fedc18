# ============================================================================
# eco_route.tcl : routing, fill and supplies after the ECO repair
# ============================================================================

# Reads the database that flow/eco.tcl repaired and placed, with the wires of
# every changed net destroyed and their global routes updated. The router
# keeps every other wire and repairs what the changed nets disturb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_placed.odb 6_eco_placed.sdc
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
