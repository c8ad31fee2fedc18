# ============================================================================
# eco_lib.tcl : procedures shared by the ECO stages and the detailed routing
# ============================================================================

# The pins of a net, sorted, as instance/pin names
proc tdf_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

# Cells and connections as routed: ::tdf_placed holds each cell's master,
# width and place, ::tdf_connected each signal net's pins
proc tdf_snapshot {block} {
    set ::tdf_placed [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        dict set ::tdf_placed [$inst getName] \
            [list [$master getName] [$master getWidth] {*}[$inst getLocation]]
    }
    set ::tdf_connected [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set ::tdf_connected [$net getName] [tdf_pins $net]
        }
    }
}

# An output port whose net also feeds logic, or is driven by anything but a
# buffer or a tie cell, gets a buffer of its own beside its pin (the scan
# chains' last registers drive their scan_out port and their own inverter)
proc tdf_buffer_ports {block master} {
    set core [$block getCoreArea]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 1} {
            set driver [[lindex $iterms 0] getInst]
            # A tie cell's constant needs no buffer
            if {[string match "BUF*" [[$driver getMaster] getName]] ||
                [string match "TIE*" [[$driver getMaster] getName]]} continue
        }
        set buffer [odb::dbInst_create $block $master "eco_port_buffer_$count"]
        set port_net [odb::dbNet_create $block "eco_port_net_$count"]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "eco_lib: buffer eco_port_buffer_$count for port [$bterm getName] (net [$net getName])"
        incr count
    }
    puts "eco_lib: $count output ports buffered"
}
# Worst slack, total slack, violating endpoints and electrical violators
proc tdf_eco_report {prefix stage} {
    puts "$prefix: $stage"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    puts "$prefix: $stage, [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# The source run's own SPEF (6_eco_source.spef, from its final report), read
# for each corner once the grid and the router are set up: read first, it
# was gone by the repair, which then saw 1,548 hold misses on wire-load
# models (run r7y). Extracting in a session that writes the database left
# run r7v with broken wires (flow/eco_vt.tcl).
proc tdf_read_source_spef {} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_source.spef
    }
}

# Slew and capacitance, setup, then hold. The HB delay cells serve hold
# repair alone: freed before repair_design on run r7e, an HB1xp67 became a
# 107 um wire repeater and broke both limits after routing.
proc tdf_repair {setup_margin hold_margin} {
    repair_design -slew_margin 5 -cap_margin 5 -verbose
    repair_timing -setup -setup_margin $setup_margin -verbose
    foreach cell [get_lib_cells */HB*] { unset_dont_use $cell }
    repair_timing -hold -hold_margin $hold_margin -verbose
}

# The database net of a pin given by its STA name
proc tdf_db_net {pin} {
    return [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
}

proc tdf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco_lib: net [$net getName] has no driver"
}

# A buffer of the tree's own kind, fed from net, at x y
proc tdf_clock_buffer {net x y} {
    set block [ord::get_db_block]
    if {![info exists ::tdf_clock_count]} {
        set ::tdf_clock_count 0
    }
    incr ::tdf_clock_count
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master clkbuf_eco_$::tdf_clock_count]
    set output [odb::dbNet_create $block clknet_eco_$::tdf_clock_count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

# A clock leaf net driven from one end of a long row of sinks is split: a
# second buffer on the same input takes the half of the sinks beyond the
# median along the row. The leaf is named by one of its sinks.
proc tdf_split_leaf {sink} {
    set net [tdf_db_net $sink]
    set driver [[tdf_driver $net] getInst]
    set feed [[$driver findITerm A] getNet]
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    lassign [$driver getLocation] driver_x driver_y
    set near [lrange $loads 0 [expr {$half - 1}]]
    set far [lrange $loads $half end]
    set first [lindex $loads 0 $axis]
    set last [lindex $loads end $axis]
    set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
    if {abs($driver_position - $first) > abs($driver_position - $last)} {
        lassign [list $far $near] near far
    }
    set sum_x 0
    set sum_y 0
    foreach load $far {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    set output [tdf_clock_buffer $feed [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
    foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
    }
    puts "eco_lib: [$net getName] split, [llength $near] sinks stay and [llength $far] move to [$output getName]"
}

# One tree buffer between a clock gate's output and the root of its tree
proc tdf_delay_gate {gate_pin} {
    set gate_output [tdf_db_net $gate_pin]
    set roots {}
    foreach iterm [$gate_output getITerms] {
        if {![$iterm isOutputSignal]} { lappend roots $iterm }
    }
    if {[llength $roots] != 1} {
        error "eco_lib: $gate_pin drives [llength $roots] pins, not the tree's root alone"
    }
    set root [lindex $roots 0]
    lassign [[$root getInst] getLocation] root_x root_y
    set delayed [tdf_clock_buffer $gate_output $root_x $root_y]
    $root disconnect
    $root connect $delayed
    puts "eco_lib: [[$root getInst] getName] fed through [$delayed getName]"
}

# The clock edits of run r7y. The flow builds the same tree from the same
# sources (runs r7 and r8 gave the same tree and the same repair after it).
# On run r7e, clock slew at TT reached 73.7 ps against 60 ps on 17 register
# clock pins of three leaf nets, each driven from one end of a long row of
# sinks; they are split. The fill unit's read-data registers were the
# earliest port registers at SS (u_fill_unit/beat_register[287] 57.7 ps ahead
# of the mean arrival against 56 ps, with 60 of 975 port registers beyond
# it), so their gate's output gets one tree buffer, about 15 ps at SS.
proc tdf_clock_edits {} {
    foreach sink {
        {u_fill_unit/g_buffer[1].g_slot[1].data[478]$_DFF_P_/CLK}
        {u_context_pipe/g_entry[3].word[62]$_DFF_P_/CLK}
        {u_context_pipe/g_entry[5].word[13]$_DFF_P_/CLK}
    } {
        tdf_split_leaf $sink
    }
    tdf_delay_gate {u_fill_unit/u_beat_gate/u_icg/GCLK}
}

# Setup repair by Vt swaps: every combinational cell on the data path of each
# endpoint below the margin (ns) goes to its SLVT twin, round after round.
# Registers, clock buffers and the hold delay cells keep their Vt. A twin has
# the same outline and pins in this kit. Returns the number of swaps.
proc tdf_vt_swap {margin report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set total 0
    for {set round 1} {$round <= 8} {incr round} {
        report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $margin -format full -digits 4 > $report
        set channel [open $report]
        set lines [split [read $channel] \n]
        close $channel
        set swaps 0
        set paths 0
        set launched 0
        foreach line $lines {
            if {[string match "Startpoint:*" $line]} {
                set launched 0
                incr paths
            } elseif {!$launched && [regexp {/CLK \(} $line]} {
                set launched 1
            } elseif {[string match "*data arrival time*" $line]} {
                set launched 2
            } elseif {$launched == 1 && [regexp {[\^v] (\S+)/[A-Z0-9]+ \((\S+)_ASAP7_75t_(R|L)\)$} $line -> name base vt]} {
                if {[regexp {^(SDF|DFF|ICG|HB|DHL|DLL)} $base]} continue
                set inst [$block findInst $name]
                set twin [$db findMaster ${base}_ASAP7_75t_SL]
                if {$inst eq "NULL" || $twin eq "NULL"} continue
                if {[[$inst getMaster] getName] ne "${base}_ASAP7_75t_SL"} {
                    $inst swapMaster $twin
                    incr swaps
                }
            }
        }
        puts "eco_lib: Vt round $round, $paths paths below the margin, $swaps cells swapped"
        incr total $swaps
        if {$swaps == 0} break
    }
    return $total
}

# A master's name without its Vt, which is all that a Vt swap changes
proc tdf_vt_free {master_name} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} base
    return $base
}

# Legalizes the cells that are new, moved or resized, with every other cell
# locked. A Vt swap keeps outline, pins and place, and counts as unchanged.
# Returns the names of the changed cells.
proc tdf_legalize_changed {block} {
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        set now [list [tdf_vt_free [$master getName]] [$master getWidth] {*}[$inst getLocation]]
        if {[dict exists $::tdf_placed $name] &&
            [lreplace [dict get $::tdf_placed $name] 0 0 [tdf_vt_free [lindex [dict get $::tdf_placed $name] 0]]] eq $now} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $name
        }
    }
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return $changed
}

# Destroys the wire of every net whose pins changed or whose cells were
# changed (names in changed) or that is listed in extra. Returns the number
# of nets to route and of wires destroyed.
proc tdf_destroy_stale {block changed {extra {}}} {
    set moved [dict create]
    foreach name $changed {
        dict set moved $name 1
    }
    set stale [dict create]
    foreach name $extra {
        dict set stale $name 1
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::tdf_connected $name] || [dict get $::tdf_connected $name] ne [tdf_pins $net]} {
            dict set stale $name 1
        }
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} { dict set stale $name 1 }
        }
    }
    set destroyed 0
    foreach name [dict keys $stale] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return [list [dict size $stale] $destroyed]
}

# The nets to route (those without a wire) whose global routes enter the
# notch
proc tdf_notch_guide_nets {block} {
    set half [tdf_dbu [expr {[tdf_side] / 2.0}]]
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMax] > $half && [$box yMax] > $half} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

proc tdf_guide {net layer via_layer congested x0 y0 x1 y1} {
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
}

# The global router leaks one gcell into the notch, although routing
# obstructions cover it on every layer: on run r7 it routed 17 nets through
# the gcell at the notch's inner corner (184.68 to 185.25 um in x and y),
# and region adjustments of 1.0 over the notch changed none of them. The
# detailed router follows the guides and left M3 and M4 wires on the notch's
# edge (run r7y). So every guide of a net to route is clipped to the outside
# of the notch: a box in the row west of the notch or the column south of it
# ends at the notch's edge, and a box in the corner gcell is replaced, on its
# own layer, by the three gcells beside the corner outside the notch (west,
# south-west and south), which join the clipped row and column on the same
# layers as before. Any other box inside the notch is an error.
proc tdf_clip_notch_guides {block} {
    set half [tdf_dbu [expr {[tdf_side] / 2.0}]]
    set clipped 0
    set nets 0
    foreach net [tdf_notch_guide_nets $block] {
        incr nets
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            if {$x1 <= $half || $y1 <= $half} continue
            set layer [$guide getLayer]
            set via_layer [$guide getViaLayer]
            set congested [$guide isCongested]
            set g [expr {$x1 - $x0}]
            if {$x0 < $half && $y0 >= $half} {
                tdf_guide $net $layer $via_layer $congested $x0 $y0 $half $y1
            } elseif {$y0 < $half && $x0 >= $half} {
                tdf_guide $net $layer $via_layer $congested $x0 $y0 $x1 $half
            } elseif {$x0 < $half && $y0 < $half} {
                tdf_guide $net $layer $via_layer $congested $x0 $y0 $half $y1
                tdf_guide $net $layer $via_layer $congested $x0 $y0 $x1 $half
            } elseif {$x0 == $half && $y0 == $half && $y1 - $y0 == $g} {
                tdf_guide $net $layer $via_layer $congested [expr {$half - $g}] $half $half [expr {$half + $g}]
                tdf_guide $net $layer $via_layer $congested [expr {$half - $g}] [expr {$half - $g}] $half $half
                tdf_guide $net $layer $via_layer $congested $half [expr {$half - $g}] [expr {$half + $g}] $half
            } else {
                error "eco_lib: a guide of [$net getName] lies inside the notch at ($x0 $y0 $x1 $y1)"
            }
            odb::dbGuide_destroy $guide
            incr clipped
        }
    }
    puts "eco_lib: $clipped guides of $nets nets clipped to the outside of the notch"
    set left [tdf_notch_guide_nets $block]
    if {[llength $left] > 0} {
        error "eco_lib: [llength $left] nets still have global routes in the notch, [[lindex $left 0] getName] first"
    }
}

# Fresh global routes for every net to route, clipped to the outside of the
# notch. The incremental global router routes only nets whose pins changed,
# so a net whose wire was destroyed for another reason (the notch strip, a
# taper, a scan-enable pin) kept the source run's global routes; a full
# global_route routes every net without a wire and only those (74 nets with
# their wires destroyed on run r7w's database gave "Routed nets: 74").
proc tdf_route_unrouted {block} {
    global_route -congestion_iterations 30 -verbose
    tdf_clip_notch_guides $block
}
