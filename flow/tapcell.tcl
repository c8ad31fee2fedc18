# ============================================================================
# tapcell.tcl : notch keep-out, row cuts and taps
# ============================================================================

source $::env(TDF_ROOT)/flow/lib.tcl

set side  [tdf_side]
set half  [expr {$side / 2.0}]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The notch holds the scheduler at the top level, so it gets no cell and no
# wire of this block
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [tdf_dbu $half] [tdf_dbu $half] [tdf_dbu $side] [tdf_dbu $side]
}
odb::dbBlockage_create $block [tdf_dbu $half] [tdf_dbu $half] [tdf_dbu $side] [tdf_dbu $side]
tdf_notch_strip_keepout $block


tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
