# ============================================================================
# detail_route.tcl : guides clear of the notch, ahead of detailed routing
# ============================================================================

# The global router leaks one gcell into the notch (flow/eco_lib.tcl,
# tdf_clip_notch_guides), and the detailed router follows its guides
source $::env(TDF_ROOT)/flow/lib.tcl
source $::env(TDF_ROOT)/flow/eco_lib.tcl
tdf_clip_notch_guides [ord::get_db_block]
