# ============================================================================
# clock_tree.tcl : clock wire model before the tree is built
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M5 and above, at about 19, so it is sized with the M5 figures
set_wire_rc -clock -layer M5
