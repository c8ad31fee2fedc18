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
