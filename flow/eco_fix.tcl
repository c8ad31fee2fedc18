# ============================================================================
# eco_fix.tcl : grid, notch strip, slew and clock repair on a routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_source.odb 6_eco_source.sdc
source $::env(TDF_ROOT)/flow/layer_rc.tcl
source $::env(TDF_ROOT)/flow/lib.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc tdf_report {stage} {
    puts "eco_fix: $stage"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    puts "eco_fix: $stage, [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Rebuilt from flow/pdn.tcl, whose RAM via stacks now stop at five cuts a
# row: at seven, their M7 landing was 0.716 um wide against the 0.64 um of
# rule M7.W.2. The new stacks lie inside the old ones, so no signal wire
# comes nearer to a supply shape.
pdngen -ripup
source $::env(TDF_ROOT)/flow/pdn.tcl
pdngen

# ----------------------------------------------------------------------------
# Notch strip
# ----------------------------------------------------------------------------

tdf_notch_strip_keepout $block
set strip_nets {}
set channel [open $::env(RESULTS_DIR)/6_eco_strip_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_fix: strip net $name is not in the database"
    }
    lappend strip_nets $net
}
close $channel
puts "eco_fix: [llength $strip_nets] nets have M1 or M2 wiring beyond the core at the notch"

# ----------------------------------------------------------------------------
# Placement and connections as routed
# ----------------------------------------------------------------------------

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

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# The source run's own SPEF, read once the grid and the router are set up:
# read first, it was gone by the repair, which then saw 1,548 hold misses
# on wire-load models. Extracting here instead, in a session that writes the
# database, left run r7v with broken wires (flow/eco_vt.tcl).
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_source.spef
}
tdf_report before

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set ::tdf_clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::tdf_clock_count 0

proc tdf_db_net {pin} {
    return [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
}

proc tdf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco_fix: net [$net getName] has no driver"
}

# A buffer of the tree's own kind, fed from net, at x y
proc tdf_clock_buffer {net x y} {
    set block [ord::get_db_block]
    incr ::tdf_clock_count
    set buffer [odb::dbInst_create $block $::tdf_clock_master clkbuf_eco_$::tdf_clock_count]
    set output [odb::dbNet_create $block clknet_eco_$::tdf_clock_count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

# Clock slew at TT reached 73.7 ps on run r7e against 60 ps, on 17 register
# clock pins of three leaf nets, each driven from one end of a long row of
# sinks. A second buffer on the same input takes the half of the sinks
# beyond the median along the row.
foreach sink {
    {u_fill_unit/g_buffer[1].g_slot[1].data[478]$_DFF_P_/CLK}
    {u_context_pipe/g_entry[3].word[62]$_DFF_P_/CLK}
    {u_context_pipe/g_entry[5].word[13]$_DFF_P_/CLK}
} {
    set net [tdf_db_net $sink]
    set driver [[tdf_driver $net] getInst]
    set feed [[$driver findITerm A] getNet]
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    lassign [$driver getLocation] driver_x driver_y
    set near [lrange $loads 0 [expr {$half - 1}]]
    set far [lrange $loads $half end]
    set first [lindex $loads 0 $axis]
    set last [lindex $loads end $axis]
    set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
    if {abs($driver_position - $first) > abs($driver_position - $last)} {
        lassign [list $far $near] near far
    }
    set sum_x 0
    set sum_y 0
    foreach load $far {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    set output [tdf_clock_buffer $feed [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
    foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
    }
    puts "eco_fix: [$net getName] split, [llength $near] sinks stay and [llength $far] move to [$output getName]"
}

# The fill unit's read-data registers are the earliest port registers: on
# run r7e at SS, u_fill_unit/beat_register[287] was clocked 57.7 ps ahead of
# the mean arrival against 56 ps, with 60 of 975 port registers beyond it.
# Their gate output gets one tree buffer, about 15 ps at SS, ahead of the
# gated tree's root.
set gate_output [tdf_db_net {u_fill_unit/u_beat_gate/u_icg/GCLK}]
set roots {}
foreach iterm [$gate_output getITerms] {
    if {![$iterm isOutputSignal]} { lappend roots $iterm }
}
if {[llength $roots] != 1} {
    error "eco_fix: the beat clock gate drives [llength $roots] pins, not the tree's root alone"
}
set root [lindex $roots 0]
lassign [[$root getInst] getLocation] root_x root_y
set delayed [tdf_clock_buffer $gate_output $root_x $root_y]
$root disconnect
$root connect $delayed
puts "eco_fix: [[$root getInst] getName] fed through [$delayed getName]"

tdf_report "clock edits"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin 5 -cap_margin 5 -verbose
repair_timing -setup -setup_margin $::env(TDF_ECO_SETUP_MARGIN) -verbose
# The HB delay cells serve hold repair alone (flow/eco.tcl)
foreach cell [get_lib_cells */HB*] { unset_dont_use $cell }
repair_timing -hold -hold_margin $::env(TDF_ECO_HOLD_MARGIN) -verbose
tdf_report after

# ----------------------------------------------------------------------------
# Legalization of the new and resized cells
# ----------------------------------------------------------------------------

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
puts "eco_fix: [llength $changed] cells added or resized"

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Wires to route again
# ----------------------------------------------------------------------------

set moved [dict create]
foreach inst $changed {
    dict set moved [$inst getName] 1
}
set stale [dict create]
foreach net $strip_nets {
    dict set stale [$net getName] 1
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connected $name] || [dict get $connected $name] ne [tdf_pins $net]} {
        dict set stale $name 1
    }
    foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} { dict set stale $name 1 }
    }
}
set destroyed 0
foreach name [dict keys $stale] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco_fix: [dict size $stale] nets to route, $destroyed wires destroyed"
global_route -end_incremental

orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_placed.sdc
