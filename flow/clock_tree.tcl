# ============================================================================
# clock_tree.tcl : clock wire model and RAM clock pins before the tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M5 and above, at about 19, so it is sized with the M5 figures
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# RAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers. The RAM clock pins are taken off the clock before
# the tree is built, and clock.tcl joins each to the nearest register leaf.
set ::tdf_ram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::tdf_ram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "clock_tree.tcl: [llength $::tdf_ram_clocks] RAM clock pins held off the tree"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The RTL's ICGx1 is slow at SS against the tree's LVT buffers, so the tree
# builder balanced the gated branches with a chain of delay buffers that is
# too long at FF, and gated registers ran about 110 ps ahead of the others
# there. The LVT ICGx4 scales like the buffers.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "clock_tree.tcl: $gates clock gates upsized to ICGx4_ASAP7_75t_L"
