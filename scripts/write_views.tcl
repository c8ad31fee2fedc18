# ============================================================================
# write_views.tcl : hand-off views of the routed tdf, one corner
# ============================================================================

# One corner a session: with several loaded, a written view takes the slow
# corner's clock-to-output at the fast one too.
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $platform/lib/NLDM
set corner $::env(TDF_CORNER)
set out $::env(TDF_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

switch $corner {
    slow    { set code SS; set ram ss }
    typical { set code TT; set ram tt }
    fast    { set code FF; set ram ff }
    default { error "write_views.tcl: unknown corner $corner" }
}
foreach flavor {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $kit/asap7sc7p5t_[format $group $flavor $code]
    }
}
read_liberty $root/views/fakeram7_256x128_$ram.lib
read_liberty $kit/fakeram7_256x32.lib

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_db $::env(TDF_DATABASE)
set ::env(SIGNOFF_MODE) func
set ::env(TDF_VIEWS) 1
set ::clock_tree_built 1
read_sdc $root/flow/tdf.sdc

# M8 and M9 carry only the grid, and the platform gives them no resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_spef $out/tdf_$corner.spef
write_timing_model -library_name tdf_$corner $out/tdf_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/tdf.lef
    write_verilog $out/tdf.v
    write_sdc -no_timestamp $out/tdf_func.sdc
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
