# ============================================================================
# macros.tcl : pool band, context and link clusters
# ============================================================================

source $::env(TDF_ROOT)/flow/lib.tcl

set side [tdf_side]
set half [expr {$side / 2.0}]
set m    $::tdf_margin

set pool    [tdf_banks u_pool_store   fakeram7_256x128 16]
set context [tdf_banks u_context_pipe fakeram7_256x128 4]
set link    [tdf_banks u_link_store   fakeram7_256x32  4]

set wide [[lindex $pool 0] getMaster]
set wide_width     [tdf_um [$wide getWidth]]
set cluster_width  [expr {[tdf_column_step $wide_width] + $wide_width}]
set cluster_height [expr {2 * [tdf_um [$wide getHeight]] + $::tdf_ram_gap}]

# ----------------------------------------------------------------------------
# Pool band
# ----------------------------------------------------------------------------

# Groups 0 and 1 stand along the notch's west side, group 1 flush with the
# north edge and group 0 below it, nearer the inner corner. Groups 2 and 3 stand
# along the notch's south side, group 3 flush with the east edge. Both legs
# keep a channel to the notch for the pick and status logic.
set west_x   [tdf_site_floor [expr {$half - $m - $::tdf_notch_gap - $cluster_width}]]
set group1_y [expr {$side - $m - $cluster_height}]
set group0_y [expr {$group1_y - $cluster_height - $::tdf_ram_gap}]
set south_y  [expr {$half - $m - $::tdf_notch_gap - $cluster_height}]
set group3_x [tdf_site_floor [expr {$side - $m - $cluster_width}]]
set group2_x [tdf_site_floor [expr {$group3_x - $cluster_width}]]

if {$group2_x < $half - $m - $::tdf_notch_gap} {
    error "macros.tcl: the south leg overruns the west leg at side $side um"
}

tdf_place_cluster [lrange $pool 0 3]   $west_x   $group0_y
tdf_place_cluster [lrange $pool 4 7]   $west_x   $group1_y
tdf_place_cluster [lrange $pool 8 11]  $group2_x $south_y
tdf_place_cluster [lrange $pool 12 15] $group3_x $south_y

# ----------------------------------------------------------------------------
# Context and link banks
# ----------------------------------------------------------------------------

# Both clusters sit in the SW quadrant above a strip for the south pins. The
# link banks face one channel, which holds the free-list pop loop.
set lower_y [expr {$m + $::tdf_south_strip}]
tdf_place_cluster $context $m $lower_y

# A 256x32 RAM is narrower than the spacing of one net's M9 straps, so the
# link cluster starts one channel west of group 2 and moves further west
# until each of its columns is crossed by a strap of each net
set narrow [tdf_um [[[lindex $link 0] getMaster] getWidth]]
set step   [tdf_column_step $narrow]
set link_x [tdf_site_floor [expr {$group2_x - $::tdf_channel - $step - $narrow}]]
for {set tries 0} {$tries < 200} {incr tries} {
    if {[tdf_crosses_both $link_x $narrow] && [tdf_crosses_both [expr {$link_x + $step}] $narrow]} break
    set link_x [expr {$link_x - 0.054}]
}
if {$tries == 200} {
    error "macros.tcl: no place for the link cluster under the M9 straps"
}
tdf_place_cluster $link $link_x $lower_y
