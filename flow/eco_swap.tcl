# ============================================================================
# eco_swap.tcl : the last round of the closing repair, by Vt swaps alone
# ============================================================================

# Reads a routed round with its own extraction and wins back setup below
# the margin by swapping the cells of the failing paths to their SLVT twins
# (tdf_vt_swap, flow/eco_lib.tcl). A twin has the same outline and pins in
# this kit, so no cell moves and no wire is routed again, and the timing
# that this session reads is the layout's. A routed round cannot promise
# that: on run r12c2 the second round's routing left setup at -13.0 ps at SS
# on eleven endpoints, the ten worst in the fetch scheduler, where its
# session had left +12.4 ps.
# A swapped cell that puts a hold endpoint below the hold margin goes back
# to its old master.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_source.odb 6_eco_source.sdc
source $::env(TDF_ROOT)/flow/layer_rc.tcl
source $::env(TDF_ROOT)/flow/eco_lib.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The round's own SPEF, from its final report (flow/eco_vt.tcl says why it
# is not extracted here)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_source.spef
}
tdf_eco_report eco_swap before

set before [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] {*}[$inst getLocation]]
}

set setup_margin $::env(TDF_ECO_SETUP_MARGIN)
set hold_margin $::env(TDF_ECO_HOLD_MARGIN)
puts "eco_swap: [tdf_vt_swap $setup_margin $::env(RESULTS_DIR)/6_eco_swap_setup.rpt] cells swapped to SLVT"
tdf_eco_report eco_swap "after setup swaps"

# Hold paths below the margin: every swapped cell on their data path goes
# back, round after round
for {set round 1} {$round <= 4} {incr round} {
    set report $::env(RESULTS_DIR)/6_eco_swap_hold.rpt
    report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $hold_margin -format full -digits 4 > $report
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set back 0
    set launched 0
    foreach line $lines {
        if {[string match "Startpoint:*" $line]} {
            set launched 0
        } elseif {!$launched && [regexp {/CLK \(} $line]} {
            set launched 1
        } elseif {[string match "*data arrival time*" $line]} {
            set launched 2
        } elseif {$launched == 1 && [regexp {[\^v] (\S+)/[A-Z0-9]+ \((\S+)\)$} $line -> name master]} {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![dict exists $before $name]} continue
            set old [lindex [dict get $before $name] 0]
            if {$old ne $master} {
                $inst swapMaster [[ord::get_db] findMaster $old]
                incr back
            }
        }
    }
    puts "eco_swap: hold round $round, $back cells back to their old masters"
    if {$back == 0} break
}
tdf_eco_report eco_swap after

# Nothing but masters of the same size may have changed
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![dict exists $before $name]} { error "eco_swap.tcl: new cell $name" }
    lassign [dict get $before $name] old width height x y
    if {$width != [$master getWidth] || $height != [$master getHeight] ||
        [list $x $y] ne [$inst getLocation]} {
        error "eco_swap.tcl: $name changed size or place ($old to [$master getName])"
    }
    if {$old ne [$master getName]} {
        puts "eco_swap: $name $old -> [$master getName]"
        incr swapped
    }
}
if {[llength [$block getInsts]] != [dict size $before]} { error "eco_swap.tcl: cells were removed" }
puts "eco_swap: $swapped cells swapped"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
