# ============================================================================
# write_netlist.tcl : gate netlist of a tdf database
# ============================================================================

read_db $::env(TDF_DATABASE)
write_verilog $::env(TDF_NETLIST)
