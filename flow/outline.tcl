# ============================================================================
# outline.tcl : L-shaped die and core sized from the netlist
# ============================================================================

source $::env(TDF_ROOT)/flow/lib.tcl

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------

# Flops are counted at their scan size, since they are swapped right after
# the floorplan and the outline must hold the scan netlist.
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set scan [tdf_scan_master [$master getName]]
    if {$scan ne ""} {
        set master [$db findMaster $scan]
    }
    set area [expr {[tdf_um [$master getWidth]] * [tdf_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Side
# ----------------------------------------------------------------------------

# TDF_SIDE fixes the outline once the RTL is frozen
set utilization [expr {$::env(TDF_UTILIZATION) / 100.0}]
if {[info exists ::env(TDF_SIDE)] && $::env(TDF_SIDE) ne ""} {
    set side $::env(TDF_SIDE)
} else {
    set total [expr {$cell_area + $macro_area}]
    set side [expr {$::tdf_grid * ceil(sqrt($total / 0.75) / $::tdf_grid)}]
    while {($cell_area + $macro_area) / [tdf_core_area $side] > $utilization} {
        set side [expr {$side + $::tdf_grid}]
    }
}
set half [expr {$side / 2.0}]

puts [format "tdf outline: cells %.0f um2, macros %.0f um2, side %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $side [expr {100.0 * ($cell_area + $macro_area) / [tdf_core_area $side]}]]

set ::env(DIE_AREA)  [list 0 0 $side 0 $side $half $half $half $half $side 0 $side]
set ::env(CORE_AREA) [tdf_core_points $side]

# ----------------------------------------------------------------------------
# Repair before placement
# ----------------------------------------------------------------------------

# The flow resizes and swaps Vt on wire-load estimates right after this hook.
# With hundreds of failing endpoints that took seven minutes for a few ps, so
# it is held to the worst path here and placement does the real repair.
set ::env(TNS_END_PERCENT) 0
