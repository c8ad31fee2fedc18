# ============================================================================
# supplies.tcl : supply pins of cells added since the grid
# ============================================================================

# Cells from repair and the tree get no supply connection from the flow until
# the final report, and a database without them fails the supply check
global_connect
