# ============================================================================
# scan_swap.tcl : plain flops to scan flops
# ============================================================================

source $::env(TDF_ROOT)/flow/lib.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# Every scan enable pin hangs on the scan_en port's net. SI stays open until
# the chains are stitched after global placement.
set port [$block findBTerm scan_en]
set scan_enable [$port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $port connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set scan [tdf_scan_master [[$inst getMaster] getName]]
    if {$scan eq ""} continue
    set master [$db findMaster $scan]
    if {$master eq "NULL"} {
        error "scan_swap.tcl: $scan is not in the loaded libraries"
    }

    set name   [$inst getName]
    set data   [[$inst findITerm D] getNet]
    set clock  [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $master $name]
    foreach {pin net} [list D $data CLK $clock QN $output SE $scan_enable] {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    incr swapped
}

# Any flop left without a scan twin would break full scan
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        error "scan_swap.tcl: [$inst getName] ($master) has no scan twin"
    }
}
puts "scan_swap.tcl: $swapped flops swapped for scan flops"
