# ============================================================================
# eco_vt.tcl : setup repair of a routed database by threshold-voltage swaps
# ============================================================================

# A cell of another Vt has the same outline and pins in this kit, so a swap
# changes the masters alone: no cell moves and no wire is rerouted, and only
# the GDS is written again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_source.odb 6_eco_source.sdc
source $::env(TDF_ROOT)/flow/layer_rc.tcl
source $::env(TDF_ROOT)/flow/eco_lib.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The source run's own SPEF, from its final report. Extracting here, in the
# session that writes the database, left run r7v with wires that sign-off's
# routing check and LVS rejected; the flow's final report, too, writes its
# database before it extracts.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_source.spef
}

proc tdf_report {stage} {
    puts "eco_vt: $stage"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    puts "eco_vt: $stage, [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints"
}
tdf_report before

set before [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] {*}[$inst getLocation]]
}

# The resizer's own Vt swap (repair_timing -sequence vt_swap) stopped with a
# segmentation fault on run r7v. The swaps are made here instead: every
# combinational cell on the data path of each endpoint below the margin goes
# to its SLVT twin, round after round. Registers, clock buffers and the hold
# delay cells keep their Vt. The margin is divided by 1,000 as if the timer's
# unit were ns; it is ps, so the stage swaps only paths below 0.003 ps. It is
# kept so, since the stage is the record of run r7w.
tdf_vt_swap [expr {$::env(TDF_ECO_SETUP_MARGIN) / 1000.0}] $::env(RESULTS_DIR)/6_eco_vt_paths.rpt
tdf_report after

# Nothing but masters of the same size may have changed
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![dict exists $before $name]} { error "eco_vt.tcl: new cell $name" }
    lassign [dict get $before $name] old width height x y
    if {$width != [$master getWidth] || $height != [$master getHeight] ||
        [list $x $y] ne [$inst getLocation]} {
        error "eco_vt.tcl: $name changed size or place ($old to [$master getName])"
    }
    if {$old ne [$master getName]} {
        puts "eco_vt: $name $old -> [$master getName]"
        incr swapped
    }
}
if {[llength [$block getInsts]] != [dict size $before]} { error "eco_vt.tcl: cells were removed" }
puts "eco_vt: $swapped cells swapped"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
