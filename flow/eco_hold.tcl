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

# Slew misses that repair_design leaves. With the source SPEF read, the
# resizer judges slew on wire-load models (EST-0027), so on run r11's second
# repair it found 4 misses and left the 6 that the extracted wires give, the
# worst a BUFx10 whose 18 loads lay in two groups 55 um apart (337 ps at the
# far group, against the 320 ps limit). Each net with a load pin over the
# limit gets a buffer beside its driver for the loads within 20 um of those
# pins, or halfway to them when they are all the net's loads. Returns the
# buffers inserted.
proc tdf_slew_leftovers {report} {
    report_check_types -max_slew -violators > $report
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {20 * $dbu}]

    # Violating load pins by net, each net named by its first such pin
    set nets [dict create]
    set far [dict create]
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $nets $net]} { dict set nets $net $pin }
        dict set far $net $name [tdf_pin_xy $pin]
    }
    close $file

    set inserted 0
    dict for {net first} $nets {
        set driver ""
        set loads {}
        foreach pin [get_pins -of_objects [get_nets -of_objects $first]] {
            switch [get_property $pin direction] {
                input   { lappend loads $pin }
                output  { set driver $pin }
                default { set driver "" ; break }
            }
        }
        if {$driver eq "" || [llength [get_ports -quiet -of_objects [get_nets -of_objects $first]]]} continue
        set group {}
        set sum_x 0
        set sum_y 0
        foreach pin $loads {
            lassign [tdf_pin_xy $pin] x y
            foreach point [dict values [dict get $far $net]] {
                lassign $point far_x far_y
                if {abs($x - $far_x) + abs($y - $far_y) <= $reach} {
                    lappend group $pin
                    incr sum_x $x
                    incr sum_y $y
                    break
                }
            }
        }
        lassign [tdf_pin_xy $driver] x y
        if {[llength $group] == [llength $loads]} {
            set x [expr {($x + $sum_x / [llength $group]) / 2}]
            set y [expr {($y + $sum_y / [llength $group]) / 2}]
        }
        incr ::tdf_slew_eco_count
        insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_R] 0] -load_pins $group \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name slew_eco_$::tdf_slew_eco_count -net_name slew_eco_net_$::tdf_slew_eco_count
        incr inserted
        puts "eco_lib: slew, $net, [llength $group] of [llength $loads] loads on slew_eco_$::tdf_slew_eco_count"
    }
    return $inserted
}
set ::tdf_slew_eco_count 0

# A pin's location in database units
proc tdf_pin_xy {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getAvgXY] found x y
    return [list $x $y]
}
