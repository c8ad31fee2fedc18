# ============================================================================
# eco_route.tcl : routing, fill and supplies after the ECO repair
# ============================================================================

# Reads the database that flow/eco.tcl repaired and placed, with the wires of
# every changed net destroyed and their global routes updated.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_placed.odb 6_eco_placed.sdc
set_propagated_clock [all_clocks]

# The router routes every net that has a global route, and takes a wire that
# is already there as an obstacle: with only the changed nets' wires
# destroyed, its first pass on run r7e counted 3.2 million violations and
# passed 45 GB. Every signal wire goes, and the global routes stay.
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco_route: $destroyed wires destroyed"

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
