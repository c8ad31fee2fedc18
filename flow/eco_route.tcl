# ============================================================================
# eco_route.tcl : routing, fill and supplies after the ECO repair
# ============================================================================

# Reads the database that flow/eco.tcl repaired and placed, with the wires of
# every changed net destroyed and their global routes updated.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_placed.odb 6_eco_placed.sdc
set_propagated_clock [all_clocks]

# The router routes every net that has a global route, and takes a wire that
# is already there as an obstacle: with only the changed nets' wires
# destroyed, its first pass on run r7e counted 3.2 million violations and
# passed 45 GB. So TDF_ECO_KEEP_WIRES chooses one of three ways:
#   0  every signal wire goes, and every signal net gets a fresh global route
#      (run r12c: the clock nets came out 12 to 14 ps apart from the source
#      run's, and some data nets 20 to 55% longer in capacitance);
#   1  the kept wires lose their global routes, so that only the nets
#      without a wire are routed (stopped twice with DRT-1231 on run r12);
#   2  every signal wire goes, and every net keeps the global route that the
#      database holds: the source run's for the nets that the repair left
#      alone, the repair session's for the ones it changed.
set mode $::env(TDF_ECO_KEEP_WIRES)
if {$mode ni {0 1 2}} {
    error "eco_route: TDF_ECO_KEEP_WIRES is $mode, not 0, 1 or 2"
}
set kept 0
set destroyed 0

# With wires kept, the router stopped (DRT-1231) on a pin of a net that the
# repair did not touch and that had routed cleanly before. make routes such
# a pin's net again on the next attempt.
set access_pins $::env(RESULTS_DIR)/6_eco_access_pins.txt
if {$mode == 1 && [file exists $access_pins]} {
    set channel [open $access_pins]
    foreach pin [split [string trim [read $channel]] \n] {
        set slash [string last / $pin]
        set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco_route: no instance for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
            puts "eco_route: net [$net getName] of pin $pin routed again"
        }
    }
    close $channel
}

# Both pins that stopped it on run r7y were scan-enable pins of scan flops,
# so every scan-enable net is routed again with the wires kept
proc tdf_scan_enable_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE" &&
            [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A kept wire loses its TAPER segments: the router writes every net back,
# and on run r7y the routed database held 1,819 TAPER segments where the
# repaired one held 5,051. The clock nets with a non-default rule (double
# spacing) then break that spacing at each pin they reach by a default-width
# taper, which gave 1,222 Metal Spacing markers against the M1 and M2 rails
# that no pass could clear, since a kept wire has no guide to route by. So
# every net with a non-default rule is routed again too.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {$mode == 1 &&
        ([tdf_scan_enable_net $net] || [$net getNonDefaultRule] ne "NULL")} {
        odb::dbWire_destroy $wire
        incr destroyed
    } elseif {$mode == 1} {
        $net clearGuides
        incr kept
    } else {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco_route: $kept wires kept, $destroyed wires destroyed"

# The nets routed again here get fresh global routes clear of the notch
# (flow/eco_lib.tcl)
source $::env(TDF_ROOT)/flow/lib.tcl
source $::env(TDF_ROOT)/flow/eco_lib.tcl
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
if {$mode == 2} {
    # A net to route without a global route would be left open
    set missing {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[llength [$net getGuides]] == 0} { lappend missing [$net getName] }
    }
    if {[llength $missing] > 0} {
        error "eco_route: [llength $missing] nets to route have no global route, [lindex $missing 0] first"
    }
    tdf_clip_notch_guides [ord::get_db_block]
} else {
    tdf_route_unrouted [ord::get_db_block]
}

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
