# ============================================================================
# clock.tcl : RAM clocks, port budgets against the tree, then repair
# ============================================================================

source $::env(TDF_ROOT)/flow/lib.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# RAM clock buffers
# ----------------------------------------------------------------------------

# Each RAM gets a leaf buffer of its own beside its clock pin, driven from the
# net that feeds the nearest register leaf buffer of the ungated clk tree. It
# then sits at the registers' insertion delay, and the long wire to the pool
# banks, which have few ungated flops near them, carries one load.
proc tdf_free_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Leaf buffers of the clk tree that drive flops directly
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} continue
    if {[tdf_free_root $output] ne "clk"} continue
    lappend leaves [list $inst $input {*}[$inst getLocation]]
}
if {[llength $leaves] == 0} {
    error "clock.tcl: the clk tree has no ungated leaf buffer"
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $::tdf_ram_clocks {
    lassign $entry name root
    set pin [[$block findInst $name] findITerm clk]
    set box [$pin getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set best {}
    set distance {}
    foreach leaf $leaves {
        lassign $leaf inst parent leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance eq {} || $d < $distance} {
            set distance $d
            set best $leaf
        }
    }
    lassign $best leaf parent

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_ram_[string map {/ _ \\ {} [ _ ] _ . _} $name]]
    set net [odb::dbNet_create $block clknet_ram_[string map {/ _ \\ {} [ _ ] _ . _} $name]]
    $net setSigType CLOCK
    $buffer setLocation [expr {$x - [tdf_dbu 3.0]}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts [format "clock.tcl: %s from %s beside %s, %.1f um away" $name [$parent getName] [$leaf getName] [tdf_um $distance]]
}

# Clock wires over 50 um get repeaters. On run r4 the pool banks' feed, one
# 343 um net, came out 150 ps slower at global routing than its placement
# estimate, and hold at the RAMs' inputs then missed by up to 136 ps.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 50

# ----------------------------------------------------------------------------
# Constraints against the tree
# ----------------------------------------------------------------------------

# The SDC is read again once the tree exists, so that every port delay counts
# from the mean clock arrival at the registers. SDC_FILE is unset by now.
set ::clock_tree_built 1
source $::env(TDF_SDC)

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source $::env(TDF_ROOT)/flow/clock_balance.tcl

# Port budgets again, from the balanced tree
source $::env(TDF_SDC)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew

# TDF_HOLD_REPAIR = 0 repairs setup alone, for a trial tree
if {[info exists ::env(TDF_HOLD_REPAIR)] && $::env(TDF_HOLD_REPAIR) == 0} {
    repair_timing_helper -setup
} else {
    # The platform's *xp* pattern bars the HB delay cells, which hold repair
    # needs on the input ports
    foreach cell [get_lib_cells */HB*] { unset_dont_use $cell }
    repair_timing_helper
}
detailed_placement
check_placement -verbose

# Buffers from the tree and repair join the supplies
global_connect
