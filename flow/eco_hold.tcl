# ============================================================================
# eco_hold.tcl : delay cells for the hold endpoints that repair leaves
# ============================================================================

# Kept apart from flow/eco_lib.tcl, which the detailed routing stage also
# sources, so that this closing step does not date the routed database.

# Hold endpoints that repair_timing leaves below the margin (RSZ-0064) get
# a delay cell in front of the pin, beside its cell, one round at a time
# until the margin is met or four stand in front of one pin. On the flow's
# run base of commit d8e70c2, chain 14's first register
# (u_fetch_scheduler/holds[108]) stayed at -7.5 ps of hold at FF: its scan
# input's port buffer drives a 21 fF wire straight to the SI pin, and
# repair_timing -hold inserted nothing on it. Returns the cells inserted.
proc tdf_hold_leftovers {hold_margin} {
    set cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
    set inserted 0
    for {set round 1} {$round <= 4} {incr round} {
        # Names first: the path ends are freed by the next timing query
        set names {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                              -endpoint_path_count 1 -slack_max $hold_margin] {
            lappend names [get_full_name [get_property $path_end endpoint]]
        }
        if {[llength $names] == 0} break
        foreach name $names {
            set pin [get_pins $name]
            set slack [get_property $pin slack_min]
            set block [ord::get_db_block]
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            lassign [$inst getLocation] x y
            set dbu [$block getDbUnitsPerMicron]
            incr ::tdf_hold_eco_count
            insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name hold_eco_$::tdf_hold_eco_count \
                -net_name hold_eco_net_$::tdf_hold_eco_count
            incr inserted
            puts "eco_lib: hold round $round, $name at $slack ps, delay cell hold_eco_$::tdf_hold_eco_count"
        }
    }
    return $inserted
}
set ::tdf_hold_eco_count 0
