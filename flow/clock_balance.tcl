# ============================================================================
# clock_balance.tcl : clock-gate branches and RAM clocks against the tree
# ============================================================================

# The tree builder balances each clock gate's clock pin to the registers, and
# the two or three levels below the gate then make its registers late. A late
# gate is moved up its own driver chain through a buffer of its own, and an
# early one gets buffers in front. Each RAM is fed from the nearby tree net
# that clocks it tdf_ram_lead ahead of the registers, which covers its 50 ps
# of hold on the write data. Arrivals are the fast corner's, where hold binds,
# and a gate moves no further than its enable's setup slack allows. Each pass
# measures the last one's moves and corrects the estimates.
set ::tdf_ram_lead      40.0
set ::tdf_gate_slack    10.0
set ::tdf_wire_ps       0.3
set ::tdf_buffer_ps     20.0
set ::tdf_damping       0.7
set ::tdf_enable_margin 15.0
set ::tdf_tap_reach     80.0
set ::tdf_balance_count 0
set ::tdf_ram_estimate  [dict create]
set ::tdf_ram_error     [dict create]

# ----------------------------------------------------------------------------
# Tree queries
# ----------------------------------------------------------------------------

proc tdf_arrival {inst pin} {
    set handle [get_pins -quiet "[$inst getName]/$pin"]
    if {$handle eq ""} { return "" }
    return [get_property $handle arrival_min_rise]
}

proc tdf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Nets above a clock pin, with the arrival at each driver's output
proc tdf_chain {net} {
    set chain {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} break
        set driver [tdf_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} break
        set arrival [tdf_arrival $inst Y]
        if {$arrival eq ""} break
        lappend chain [list $net $arrival {*}[$inst getLocation]]
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} break
    }
    return $chain
}

# Register arrivals by clock gate, and the free registers' mean
proc tdf_groups {block} {
    set cache [dict create]
    set sums [dict create]
    foreach inst [$block getInsts] {
        if {![string match *DF* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        set key [$net getName]
        if {![dict exists $cache $key]} {
            set root [tdf_clock_root $net]
            set group [tdf_clock_group $net]
            dict set cache $key [expr {$root eq "clk" ? $group : ""}]
        }
        set group [dict get $cache $key]
        if {$group eq ""} continue
        set arrival [tdf_arrival $inst CLK]
        if {$arrival eq ""} continue
        dict lappend sums $group $arrival
    }
    set means [dict create]
    dict for {group list} $sums {
        set total 0.0
        foreach a $list { set total [expr {$total + $a}] }
        dict set means $group [expr {$total / [llength $list]}]
    }
    return $means
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

# A new buffer at x y, between net and pin
proc tdf_clock_buffer {net pin x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    incr ::tdf_balance_count
    set buffer [odb::dbInst_create $block $master clkbuf_balance_$::tdf_balance_count]
    set output [odb::dbNet_create $block clknet_balance_$::tdf_balance_count]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $pin connect $output
    return $buffer
}

# Moves a clock pin up its chain, through a buffer of its own placed at the
# chosen net's driver, so that it arrives about shift ps earlier
proc tdf_move_up {pin shift x y} {
    set chain [tdf_chain [$pin getNet]]
    if {[llength $chain] < 2} { return 0 }
    set now [lindex $chain 0 1]
    set best ""
    set score ""
    foreach link [lrange $chain 1 end] {
        lassign $link net arrival nx ny
        set distance [expr {(abs($nx - $x) + abs($ny - $y)) / 1000.0}]
        set gain [expr {$now - $arrival - $::tdf_buffer_ps - $::tdf_wire_ps * $distance}]
        set s [expr {abs($gain - $shift)}]
        if {$score eq "" || $s < $score} {
            set score $s
            set best [list $net $gain $nx $ny]
        }
    }
    lassign $best net gain nx ny
    if {$gain < 5.0} { return 0 }
    tdf_clock_buffer $net $pin $nx $ny
    return $gain
}

# Delays a clock pin by a chain of buffers beside it
proc tdf_move_down {pin shift x y} {
    set count [expr {int(round($shift / $::tdf_buffer_ps))}]
    for {set i 0} {$i < $count} {incr i} {
        tdf_clock_buffer [$pin getNet] $pin $x $y
    }
    return $count
}

# Buffers whose output drives nothing, left behind by the moves
proc tdf_sweep_buffers {block} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set again 1
        }
    }
    return $removed
}

# Buffers of the ungated clk tree, with their arrival and place
proc tdf_free_taps {block} {
    set taps {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {[string match clkbuf_balance_* [$inst getName]] || [string match clkbuf_ram_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[tdf_clock_root $net] ne "clk" || [tdf_clock_group $net] ne "free"} continue
        set arrival [tdf_arrival $inst Y]
        if {$arrival eq ""} continue
        lappend taps [list $net $arrival {*}[$inst getLocation]]
    }
    return $taps
}

# A RAM's clock from the nearby tree net whose estimated arrival, corrected
# by the last pass's error, is nearest the target
proc tdf_ram_tap {inst target error taps} {
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set best ""
    set score ""
    foreach tap $taps {
        lassign $tap net arrival tx ty
        set distance [expr {(abs($tx - $x) + abs($ty - $y)) / 1000.0}]
        if {$distance > $::tdf_tap_reach} continue
        set estimate [expr {$arrival + $::tdf_buffer_ps + $::tdf_wire_ps * $distance + $error}]
        set s [expr {abs($estimate - $target) + 0.05 * $distance}]
        if {$score eq "" || $s < $score} {
            set score $s
            set best [list $net $estimate]
        }
    }
    if {$best eq ""} { return 0 }
    lassign $best net estimate
    set driver [tdf_driver [$pin getNet]]
    if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"
        && [[[$driver getInst] findITerm A] getNet] eq $net} {
        return 0
    }
    tdf_clock_buffer $net $pin [expr {$x - [tdf_dbu 3.0]}] $y
    dict set ::tdf_ram_estimate [$inst getName] [expr {$estimate - $error}]
    return 1
}

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

proc tdf_balance {block pass} {
    estimate_parasitics -placement
    set means [tdf_groups $block]
    set free [dict get $means free]
    set up 0
    set down 0
    set worst 0.0

    # Enable slacks first, since every move invalidates the timing
    set room [dict create]
    dict for {group mean} $means {
        if {$group eq "free"} continue
        set enable [get_pins -quiet "$group/ENA"]
        if {$enable ne ""} {
            dict set room $group [expr {[get_property $enable slack_max] - $::tdf_enable_margin}]
        }
    }

    dict for {group mean} $means {
        if {$group eq "free"} continue
        set lateness [expr {$mean - $free}]
        if {abs($lateness) > abs($worst)} { set worst $lateness }
        if {abs($lateness) <= $::tdf_gate_slack} continue
        set inst [$block findInst $group]
        lassign [$inst getLocation] x y
        set pin [$inst findITerm CLK]
        set shift [expr {$::tdf_damping * abs($lateness)}]
        if {$lateness > 0} {
            if {[dict exists $room $group] && [dict get $room $group] < $shift} {
                set shift [dict get $room $group]
            }
            if {$shift < 5.0} continue
            if {[tdf_move_up $pin $shift $x $y] > 0} { incr up }
        } else {
            if {[tdf_move_down $pin $shift $x $y] > 0} { incr down }
        }
    }
    set taps [tdf_free_taps $block]
    set ram_moved 0
    set ram_worst 0.0
    foreach entry $::tdf_ram_clocks {
        set name [lindex $entry 0]
        set inst [$block findInst $name]
        set arrival [tdf_arrival $inst clk]
        set lateness [expr {$arrival - ($free - $::tdf_ram_lead)}]
        if {abs($lateness) > abs($ram_worst)} { set ram_worst $lateness }
        if {[dict exists $::tdf_ram_estimate $name]} {
            dict set ::tdf_ram_error $name [expr {$arrival - [dict get $::tdf_ram_estimate $name]}]
        }
        if {abs($lateness) <= $::tdf_gate_slack} continue
        set error [expr {[dict exists $::tdf_ram_error $name] ? [dict get $::tdf_ram_error $name] : 0.0}]
        if {[tdf_ram_tap $inst [expr {$free - $::tdf_ram_lead}] $error $taps]} { incr ram_moved }
    }
    set removed [tdf_sweep_buffers $block]
    puts [format "clock_balance.tcl: pass %d, free registers at %.1f ps, gates %d up %d down (worst %+.1f), RAMs %d moved (worst %+.1f), %d buffers removed" \
        $pass $free $up $down $worst $ram_moved $ram_worst $removed]
}

set block [ord::get_db_block]
for {set pass 1} {$pass <= 4} {incr pass} {
    tdf_balance $block $pass
}

estimate_parasitics -placement
set means [tdf_groups $block]
set free [dict get $means free]
set spread {}
dict for {group mean} $means {
    if {$group ne "free"} { lappend spread [expr {$mean - $free}] }
}
set spread [lsort -real $spread]
puts [format "clock_balance.tcl: %d clock-gate groups from %+.1f to %+.1f ps of the free registers" \
    [llength $spread] [lindex $spread 0] [lindex $spread end]]
set spread {}
foreach entry $::tdf_ram_clocks {
    set inst [$block findInst [lindex $entry 0]]
    lappend spread [expr {[tdf_arrival $inst clk] - $free}]
}
set spread [lsort -real $spread]
puts [format "clock_balance.tcl: %d RAMs from %+.1f to %+.1f ps of the free registers" \
    [llength $spread] [lindex $spread 0] [lindex $spread end]]
