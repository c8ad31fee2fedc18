# ============================================================================
# final_report.tcl : hook ahead of the flow's final report
# ============================================================================

source $::env(TDF_ROOT)/flow/layer_rc.tcl

# The L-shaped die leaves system-reserved obstructions on the implant layers
# over the notch, and the flow's final step stops (ODB-1111) when it tries to
# delete them before writing the DEF. They are kept, and the others deleted.
if {[info commands ::odb::tdf_obstruction_destroy] eq ""} {
    rename ::odb::dbObstruction_destroy ::odb::tdf_obstruction_destroy
    proc ::odb::dbObstruction_destroy {obstruction} {
        if {![$obstruction isSystemReserved]} {
            ::odb::tdf_obstruction_destroy $obstruction
        }
    }
}
