# ============================================================================
# scan_break.tcl : one scan flop pin tied low in a netlist
# ============================================================================

set root [file normalize [file dirname [info script]]/../..]

set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $kit/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $root/views/fakeram7_256x128.lef
read_lef $kit/fakeram7_256x32.lef
read_verilog $::env(TDF_NETLIST)
link_design tdf

set block [ord::get_db_block]

# The flop in the middle of the name order, which lies on some chain
set names {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
}
set names [lsort $names]
set flop [$block findInst [lindex $names [expr {[llength $names] / 2}]]]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_break_tie]
set low [odb::dbNet_create $block scan_break_low]
[$tie findITerm L] connect $low

# SI cuts the chain, SE makes the flop capture D while the chain shifts
set pin [$flop findITerm $::env(TDF_PIN)]
$pin disconnect
$pin connect $low

write_verilog $::env(TDF_BAD_NETLIST)
puts "scan_break: [$flop getName] $::env(TDF_PIN) tied low"
