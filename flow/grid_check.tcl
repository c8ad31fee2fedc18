# ============================================================================
# grid_check.tcl : supply grid connectivity right after the grid
# ============================================================================

# Every rail and RAM supply pin must reach the M9 straps. The flow does not
# check this itself, so a RAM that no strap crosses would pass unseen.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
