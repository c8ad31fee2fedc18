# ============================================================================
# eco.tcl : slew, setup and hold repair on a routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_source.odb 6_eco_source.sdc
source $::env(TDF_ROOT)/flow/layer_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

proc tdf_extract {name} {
    if {![info exists ::tdf_rcx_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::tdf_rcx_corner X
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    # Once for each corner, as sign-off reads it
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

proc tdf_report {stage} {
    puts "eco: $stage"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    foreach corner $::env(CORNERS) {
        puts "eco: $stage, hold at $corner"
        report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
    }
    puts "eco: $stage, [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells and connections as routed, so that only new and resized cells are
# legalized and only the nets whose pins changed are rerouted
proc tdf_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set connected [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connected [$net getName] [tdf_pins $net]
    }
}

# The routing layers and capacities of the flow's global routing, stated
# again rather than taken on trust from the database
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# An output port whose net also feeds logic, or is driven by anything but a
# buffer or a tie cell, gets a buffer of its own beside its pin (the scan
# chains' last registers drive their scan_out port and their own inverter)
proc tdf_buffer_ports {block master} {
    set core [$block getCoreArea]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 1} {
            set driver [[lindex $iterms 0] getInst]
            # A tie cell's constant needs no buffer
            if {[string match "BUF*" [[$driver getMaster] getName]] ||
                [string match "TIE*" [[$driver getMaster] getName]]} continue
        }
        set buffer [odb::dbInst_create $block $master "eco_port_buffer_$count"]
        set port_net [odb::dbNet_create $block "eco_port_net_$count"]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "eco: buffer eco_port_buffer_$count for port [$bterm getName] (net [$net getName])"
        incr count
    }
    puts "eco: $count output ports buffered"
}
tdf_buffer_ports $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]

# The timer reads the parasitics once the netlist edits above are made: with
# estimated parasitics loaded first, repair_design stopped (EST-0104) in a
# trial on a global-route database
tdf_extract 6_eco_before
tdf_report before

repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(TDF_ECO_SETUP_MARGIN) -verbose
# As after the tree (flow/clock.tcl), hold repair may use the HB delay cells
# that the platform's *xp* pattern bars. They are freed for it alone: freed
# before repair_design on run r7e, an HB1xp67 became a 107 um wire repeater
# and broke the slew and capacitance limits after routing.
foreach cell [get_lib_cells */HB*] { unset_dont_use $cell }
repair_timing -hold -hold_margin $::env(TDF_ECO_HOLD_MARGIN) -verbose

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] &&
        [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells added or resized"

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The router keeps a net's old wire unless it is destroyed
set moved [dict create]
foreach inst $changed {
    dict set moved [$inst getName] 1
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    set stale [expr {![dict exists $connected $name] || [dict get $connected $name] ne [tdf_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} { set stale 1 }
    }
    if {$stale} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: $rerouted wires destroyed"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Hand-over to the routing session
# ----------------------------------------------------------------------------

# The router runs in a session of its own (flow/eco_route.tcl): in this one,
# with the timer's three corners of parasitics loaded beside it, it passed
# the machine's 47 GB and was stopped by the kernel on run r7e
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_placed.sdc
