# ============================================================================
# clock.tcl : port budgets against the built tree, then repair
# ============================================================================

# The SDC is read again once the tree exists, so that every port delay counts
# from the mean clock arrival at the registers. SDC_FILE is unset by now.
set ::clock_tree_built 1
source $::env(TDF_SDC)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Buffers from the tree and repair join the supplies
global_connect
