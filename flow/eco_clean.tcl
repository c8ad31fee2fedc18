# ============================================================================
# eco_clean.tcl : route again the nets of the router's leftover markers
# ============================================================================

# Nets named in the router's report
set report $::env(REPORTS_DIR)/6_eco_drc.rpt
if {![file exists $report]} {
    error "eco_clean: no router report $report"
}
set channel [open $report]
set markers 0
set names {}
foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    } elseif {[string match "srcs:*" [string trim $line]]} {
        foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
            if {[string match net:* $source]} {
                lappend names [string range $source 4 end]
            }
        }
    }
}
close $channel
set names [lsort -unique $names]
puts "eco_clean: $markers markers, [llength $names] nets named"
if {$markers == 0} {
    puts "eco_clean: nothing to route"
    exit 0
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
remove_fillers

# Nets of pins that stopped an earlier attempt with DRT-1231
set access_pins $::env(RESULTS_DIR)/6_eco_clean_pins.txt
if {[file exists $access_pins]} {
    set channel [open $access_pins]
    foreach pin [split [string trim [read $channel]] \n] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco_clean: no instance for pin $pin"
        }
        lappend names [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName]
    }
    close $channel
    set names [lsort -unique $names]
}

# The named nets lose their wires and get global routes, every other wire
# stays without a guide, as in the first routing
set destroyed 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_clean: no net $name"
    }
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
        puts "eco_clean: net $name routed again"
    }
}
if {$destroyed == 0} {
    error "eco_clean: $markers markers and no signal net to route again"
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        $net clearGuides
    }
}

source $::env(TDF_ROOT)/flow/lib.tcl
source $::env(TDF_ROOT)/flow/eco_lib.tcl
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
tdf_route_unrouted $block

detailed_route -output_drc $report \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
