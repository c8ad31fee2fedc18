# ============================================================================
# report_timing.tcl : setup and hold summary of a placed tdf at SS
# ============================================================================

# The database comes from TDF_DATABASE. Wires are estimated from placement
# with the platform's layer figures, and the SDC is read in the flow's mode.

set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $platform/lib/NLDM

foreach flavor {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $kit/asap7sc7p5t_[format $group $flavor]
    }
}
read_liberty $root/views/fakeram7_256x128_ss.lib
read_liberty $root/views/fakeram7_256x32_ss.lib
read_db $::env(TDF_DATABASE)
read_sdc $root/flow/tdf.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Worst endpoints and paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
