# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

source $::env(TDF_ROOT)/flow/lib.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

set flops {core {} ring {}}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [tdf_clock_root [[$inst findITerm CLK] getNet]]
    switch $root {
        clk      { dict lappend flops core $inst }
        ring_clk { dict lappend flops ring $inst }
        default  { error "scan_stitch.tcl: [$inst getName] is clocked by no clock port" }
    }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Each chain takes a vertical strip of the die and runs north through its
# west half and back south through its east half, so both of its ends lie
# near the south edge where the scan pins are.
proc tdf_chain_order {insts count} {
    set located {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set located [lsort -integer -index 1 $located]
    set total [llength $located]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $located $first $last]
        set middle [expr {[llength $strip] / 2}]
        set north [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
        set south [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]
        set order {}
        foreach entry [concat $north $south] {
            lappend order [lindex $entry 0]
        }

        # The tree balances each clock gate's registers among themselves far
        # better than against other gates, and 4,412 of 4,624 hold misses on
        # scan inputs after the first tree joined two gates. The strip's
        # registers are therefore taken gate by gate, each gate's in path order,
        # the gates in the order that the path first reaches them.
        set groups [dict create]
        foreach inst $order {
            dict lappend groups [tdf_clock_group [[$inst findITerm CLK] getNet]] $inst
        }
        set order [concat {*}[dict values $groups]]

        # Ungated registers start and end the chain. On run r11 the chain
        # ends on gated branches were clocked 55 to 63 ps after the mean of
        # all registers, which broke the port skew at the scan ports, and the
        # ungated registers that the closing repair moved them to lay within
        # 20 ps of it.
        if {[dict exists $groups free] && [llength [dict get $groups free]] >= 2} {
            set free [dict get $groups free]
            set half [expr {[llength $free] / 2}]
            set order [lrange $free 0 [expr {$half - 1}]]
            dict for {group members} $groups {
                if {$group ne "free"} { lappend order {*}$members }
            }
            lappend order {*}[lrange $free $half end]
        }

        # A chain must not end on a synchronizer's first stage
        set tail [llength $order]
        while {$tail > 0 && [string match *stage1* [[lindex $order [expr {$tail - 1}]] getName]]} {
            incr tail -1
        }
        if {$tail == 0} {
            error "scan_stitch.tcl: chain $chain holds only synchronizer first stages"
        }
        set order [concat [lrange $order 0 [expr {$tail - 2}]] [lrange $order $tail end] \
                       [list [lindex $order [expr {$tail - 1}]]]]
        lappend chains $order
    }
    return $chains
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The net that a chain starts from, past the input buffer of the port. The
# RTL leaves scan_in unread, so the flow has put no buffer there, and one is
# added beside the pin.
proc tdf_scan_input {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    set tag [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] input_$tag]
    set output [odb::dbNet_create $block ${tag}_buffered]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + [tdf_dbu 1.0]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    return $output
}

# Hands an output port from its tie cell to the last flop of a chain. An
# output buffer stays, and the tie cell left without a load is removed. A
# port that the flow left without a buffer (the tie cell drove it directly on
# run r5d50, so scan_out 4, 5 and 15 hung on the last flop's output and its
# inverter) gets one beside its pin, so that the chain's register drives
# only a short wire and the port sees a buffer as every other output does.
proc tdf_scan_output {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    set sink ""
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set sink [$inst findITerm A]
        }
    }
    if {$sink eq ""} {
        set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
        set tag [string map {[ _ ] {}} $name]
        set buffer [odb::dbInst_create $block $master output_$tag]
        set buffered [odb::dbNet_create $block ${tag}_port]
        $bterm disconnect
        $bterm connect $buffered
        [$buffer findITerm Y] connect $buffered
        set core [$block getCoreArea]
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "scan_stitch.tcl: output buffer output_$tag for $name"
        set sink [$buffer findITerm A]
        set old $port_net
    } else {
        set old [$sink getNet]
        $sink disconnect
    }
    $sink connect $net
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set chains [concat [tdf_chain_order [dict get $flops core] 15] [tdf_chain_order [dict get $flops ring] 1]]
set chain 0
foreach order $chains {
    set previous [tdf_scan_input scan_in\[$chain\]]
    set index 0
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
            $output connect $previous
        }
        incr index
    }
    tdf_scan_output scan_out\[$chain\] $previous
    set joins 0
    set last ""
    foreach flop $order {
        set group [tdf_clock_group [[$flop findITerm CLK] getNet]]
        if {$last ne "" && $group ne $last} { incr joins }
        set last $group
    }
    puts "scan_stitch.tcl: chain $chain has [llength $order] flops and crosses between clock gates $joins times"
    incr chain
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Buffers from timing-driven placement join the supplies only here, since the
# flow connects them by itself no earlier than the final report
global_connect
