# ============================================================================
# eco_clock.tcl : clock leaf splits and scan chain ends from routed timing
# ============================================================================

# Kept apart from flow/eco_lib.tcl, which the detailed routing stage also
# sources, so that these closing steps do not date the routed database.

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Every clock leaf with a register clock pin above the limit (ps, slow
# corner) is split by tdf_split_leaf. Sign-off judges clock slew at the
# typical corner, where run r10's worst pin read 59.8 ps against 64.0 ps at
# the slow corner, so 58 ps here leaves about 4 ps at typical.
proc tdf_split_slow_leaves {limit} {
    set worst [dict create]
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
        set slew [get_property $pin slew_max]
        if {$slew <= $limit} continue
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $worst $net] || [lindex [dict get $worst $net] 0] < $slew} {
            dict set worst $net [list $slew [get_full_name $pin]]
        }
    }
    dict for {net entry} $worst {
        lassign $entry slew sink
        puts "eco_clock: leaf $net at [format %.1f $slew] ps on $sink"
        tdf_split_leaf $sink
    }
    return [dict size $worst]
}

# ----------------------------------------------------------------------------
# Scan chain ends
# ----------------------------------------------------------------------------

# A chain's first and last registers are port registers in the functional
# mode, since scan_in and scan_out keep their port budgets there, and
# sign-off holds every port register within 5% of the period of the mean
# clock arrival. The stitching takes a strip's registers gate by gate, so a
# chain can start or end deep in a gated branch: on run r10 the first
# registers of chains 0 to 3 sat in the context pipe's entry branches, 66 to
# 124 ps after the mean at the slow corner. Such an end is given to another
# register of the same chain whose clock arrives near the mean, the one
# nearest the port. Hold repair then fixes the new scan links.

proc tdf_is_buffer {inst} {
    return [string match {[BH][UB]*} [[$inst getMaster] getName]]
}

proc tdf_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# The net that feeds a link's input pin once the buffers that serve this pin
# alone are passed, and those buffers
proc tdf_link_source {iterm} {
    set net [$iterm getNet]
    set buffers {}
    while {1} {
        set loads 0
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other } else { incr loads }
        }
        if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]] > 0} break
        set inst [$driver getInst]
        if {![tdf_is_buffer $inst]} break
        set input [[$inst findITerm A] getNet]
        if {[llength [$input getBTerms]] > 0} break
        lappend buffers $inst
        set net $input
    }
    return [list $net $buffers]
}

# Moves a link's input pin onto net and removes the buffers that fed only it
proc tdf_relink {iterm net} {
    lassign [tdf_link_source $iterm] source buffers
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL"} { $pin disconnect }
        }
        odb::dbInst_destroy $inst
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
}

proc tdf_output_net {inst} {
    return [[$inst findITerm QN] getNet]
}

# The pin that a register's output reaches first through buffers alone: the
# next register's SI or the pin named exit
proc tdf_next_link {inst exit} {
    set nets [list [tdf_output_net $inst]]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {"[$load getName]/$pin" eq $exit} { return $iterm }
                if {$pin eq "SI" && [tdf_scan_flop $load]} { return $iterm }
                if {[tdf_is_buffer $load]} { lappend further [[$load findITerm Y] getNet] }
            }
        }
        set nets $further
    }
    return ""
}

# The chain of scan port index as a list of registers, from scan_in to
# scan_out, with the net after scan_in's own buffers and the pin that takes
# the last register's output towards scan_out
proc tdf_scan_chain {block index} {
    set input [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {1} {
        set loads {}
        foreach iterm [$input getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} {
            error "eco_clock: scan_in\[$index\] reaches [llength $loads] pins on [$input getName]"
        }
        set load [lindex $loads 0]
        if {[tdf_scan_flop [$load getInst]] && [[$load getMTerm] getName] eq "SI"} break
        if {![tdf_is_buffer [$load getInst]]} {
            error "eco_clock: scan_in\[$index\] reaches [[$load getInst] getName]"
        }
        set input [[[$load getInst] findITerm Y] getNet]
    }
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set exit_pin [[[tdf_driver $port_net] getInst] findITerm A]
    set exit "[[$exit_pin getInst] getName]/A"

    set inst [$load getInst]
    set chain [list $inst]
    while {1} {
        set link [tdf_next_link $inst $exit]
        if {$link eq ""} {
            error "eco_clock: chain $index stops at [$inst getName]"
        }
        if {"[[$link getInst] getName]/[[$link getMTerm] getName]" eq $exit} break
        set inst [$link getInst]
        lappend chain $inst
        if {[llength $chain] > 100000} {
            error "eco_clock: chain $index loops"
        }
    }
    return [list $chain $input $exit_pin]
}

proc tdf_port_location {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register name to clock latency (ps) at the slow corner, and each clock's
# mean over its registers, as the SDC's port budgets count it
proc tdf_latencies {} {
    set ::tdf_latency [dict create]
    set ::tdf_mean [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set sum 0.0
        dict for {pin corners} $pins {
            set time [expr {[dict get $corners slow] * 1e12}]
            set sum [expr {$sum + $time}]
            dict set ::tdf_latency [[sta::sta_to_db_inst [$pin instance]] getName] [list $clock $time]
        }
        dict set ::tdf_mean $clock [expr {$sum / [dict size $pins]}]
    }
}

proc tdf_offset {inst} {
    lassign [dict get $::tdf_latency [$inst getName]] clock time
    return [expr {$time - [dict get $::tdf_mean $clock]}]
}

# The register of the chain nearest the port whose clock arrives within
# near (ps) of the mean; none among the ends, the synchronizers' first
# stages and the registers named in taken
proc tdf_scan_candidate {chain port near taken} {
    lassign $port port_x port_y
    set best ""
    set best_distance 0
    foreach inst [lrange $chain 1 end-1] {
        if {[string match *stage1* [$inst getName]] || [$inst getName] in $taken} continue
        if {![dict exists $::tdf_latency [$inst getName]]} continue
        if {abs([tdf_offset $inst]) > $near} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Sign-off's window of a clock in ps: 5% of the period, 30 ps at least
proc tdf_port_window {clock} {
    return [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
}

# Moves chain ends that lie further from the mean at the slow corner than
# their clock's window less margin (ps). Returns the number of ends moved.
proc tdf_scan_ends {block chains margin near} {
    tdf_latencies
    set moved 0
    for {set index 0} {$index < $chains} {incr index} {
        lassign [tdf_scan_chain $block $index] chain input exit_pin
        set head [lindex $chain 0]
        set limit [expr {[tdf_port_window [lindex [dict get $::tdf_latency [$head getName]] 0]] - $margin}]
        set taken {}
        if {abs([tdf_offset $head]) > $limit} {
            set port [tdf_port_location $block "scan_in\[$index\]"]
            set register [tdf_scan_candidate $chain $port $near $taken]
            if {$register eq ""} {
                puts "eco_clock: chain $index first register [$head getName] at [format %+.1f [tdf_offset $head]] ps, no register to take its place"
            } else {
                set at [lsearch -exact $chain $register]
                set previous [lindex $chain [expr {$at - 1}]]
                set next [lindex $chain [expr {$at + 1}]]
                tdf_relink [$next findITerm SI] [tdf_output_net $previous]
                tdf_relink [$register findITerm SI] $input
                tdf_relink [$head findITerm SI] [tdf_output_net $register]
                puts "eco_clock: chain $index starts at [$register getName] ([format %+.1f [tdf_offset $register]] ps) before [$head getName] ([format %+.1f [tdf_offset $head]] ps)"
                lappend taken [$register getName]
                incr moved
                lassign [tdf_scan_chain $block $index] chain input exit_pin
            }
        }
        set tail [lindex $chain end]
        if {abs([tdf_offset $tail]) > $limit} {
            set port [tdf_port_location $block "scan_out\[$index\]"]
            set register [tdf_scan_candidate $chain $port $near $taken]
            if {$register eq ""} {
                puts "eco_clock: chain $index last register [$tail getName] at [format %+.1f [tdf_offset $tail]] ps, no register to take its place"
            } else {
                set at [lsearch -exact $chain $register]
                set previous [lindex $chain [expr {$at - 1}]]
                set next [lindex $chain [expr {$at + 1}]]
                tdf_relink [$next findITerm SI] [tdf_output_net $previous]
                tdf_relink [$register findITerm SI] [tdf_output_net $tail]
                tdf_relink $exit_pin [tdf_output_net $register]
                puts "eco_clock: chain $index ends at [$register getName] ([format %+.1f [tdf_offset $register]] ps) after [$tail getName] ([format %+.1f [tdf_offset $tail]] ps)"
                incr moved
            }
        }
    }
    return $moved
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Sign-off holds every port register within its clock's window of the mean
# arrival at the slow corner. On run r12c, u_fill_unit/beat_valid (fed by
# m_axi_rvalid) arrived 62.3 ps after the mean against a window of 56 ps:
# its leaf hangs on two repeaters that the flow's repair put into a long
# tree wire. A port register further from the mean than the window less
# margin (ps) moves to the nearest leaf net behind the same clock gate (or
# the same port) whose registers arrive within near (ps) of the mean on
# average. Here a port register is one that an input port reaches, or that
# reaches an output port, through logic alone; the clock ports, scan_en and
# test_mode are left out, since they reach every register. Returns the
# number of registers moved.

# The instance name of the clock gate (or the port name) at the root of a
# clock net, past buffers and inverters
proc tdf_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "eco_clock: clock net [$net getName] has no driver" }
        if {![string match {BUF*} [[$driver getMaster] getName]] &&
            ![string match {INV*} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    error "eco_clock: no root for clock net [$net getName]"
}

# Leaf nets: clock nets driven by a buffer that reach register clock pins.
# Each gets its root, its driver's place and its registers' mean offset (ps).
proc tdf_leaf_nets {block} {
    set leaves [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sum 0.0
        set count 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $::tdf_latency [$inst getName]]} {
                set sum [expr {$sum + [tdf_offset $inst]}]
                incr count
            }
        }
        if {$driver eq "" || $count == 0 || ![string match {BUF*} [[$driver getMaster] getName]]} continue
        dict set leaves [$net getName] [list [tdf_clock_root $net] [$driver getLocation] [expr {$sum / $count}]]
    }
    return $leaves
}

proc tdf_port_registers {} {
    set skip [list scan_en test_mode]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend skip [get_full_name $source] }
    }
    # Database names, which keep the escapes of bus brackets
    set names [dict create]
    foreach port [all_inputs] {
        if {[get_full_name $port] in $skip} continue
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            dict set names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
        }
    }
    foreach port [all_outputs] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            dict set names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
        }
    }
    return [dict keys $names]
}

proc tdf_port_register_leaves {block margin near} {
    tdf_latencies
    set leaves [tdf_leaf_nets $block]
    set moved 0
    set count 0
    foreach name [tdf_port_registers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dict exists $::tdf_latency $name]} continue
        incr count
        set clock [lindex [dict get $::tdf_latency $name] 0]
        set offset [tdf_offset $inst]
        if {abs($offset) <= [tdf_port_window $clock] - $margin} continue
        set pin [$inst findITerm CLK]
        set net [$pin getNet]
        set root [tdf_clock_root $net]
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 0
        dict for {leaf entry} $leaves {
            lassign $entry leaf_root place mean
            if {$leaf_root ne $root || $leaf eq [$net getName] || abs($mean) > $near} continue
            lassign $place leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts "eco_clock: port register $name at [format %+.1f $offset] ps, no leaf behind $root within $near ps of the mean"
            continue
        }
        $pin disconnect
        $pin connect [$block findNet $best]
        puts "eco_clock: port register $name at [format %+.1f $offset] ps moves from [$net getName] to $best ([format %+.1f [lindex [dict get $leaves $best] 2]] ps, [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um away)"
        incr moved
    }
    puts "eco_clock: $count port registers, $moved moved"
    return $moved
}
