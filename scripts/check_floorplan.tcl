# ============================================================================
# check_floorplan.tcl : floorplan, pin and scan rules of tdf
# ============================================================================

# The database (.odb, or .def with the kit's LEFs) and the flow settings come
# from TDF_DATABASE and TDF_CONFIG. Every rule prints PASS or FAIL, and any
# FAIL ends the run with status 1.

set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib.tcl

set failures 0

proc report {rule ok text} {
    if {$ok} {
        puts "PASS $rule: $text"
    } else {
        puts "FAIL $rule: $text"
        incr ::failures
    }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set database $::env(TDF_DATABASE)
set settings {}
set config [open $::env(TDF_CONFIG)]
while {[gets $config line] >= 0} {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

if {[file extension $database] eq ".def"} {
    set kit $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $kit/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef $kit/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $root/views/fakeram7_256x128.lef
    read_lef $kit/fakeram7_256x32.lef
    read_def $database
} else {
    read_db $database
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set side  [tdf_side]
set half  [expr {$side / 2.0}]
set m     $::tdf_margin
set slack 0.06

# Rectangles in um: {left bottom right top}
proc box_of {rect} {
    return [list [tdf_um [$rect xMin]] [tdf_um [$rect yMin]] [tdf_um [$rect xMax]] [tdf_um [$rect yMax]]]
}

proc overlap {a b} {
    lassign $a al ab ar at
    lassign $b bl bb br bt
    return [expr {$al < $br - 1e-3 && $bl < $ar - 1e-3 && $ab < $bt - 1e-3 && $bb < $at - 1e-3}]
}

proc inside {a b} {
    lassign $a al ab ar at
    lassign $b bl bb br bt
    return [expr {$al >= $bl - 1e-3 && $ab >= $bb - 1e-3 && $ar <= $br + 1e-3 && $at <= $bt + 1e-3}]
}

set notch [list $half $half $side $side]

# The L-shaped core as two rectangles: the south leg and the west leg
set south_leg [list $m $m [expr {$side - $m}] [expr {$half - $m}]]
set west_leg  [list $m $m [expr {$half - $m}] [expr {$side - $m}]]

proc in_core {box} {
    return [expr {[inside $box $::south_leg] || [inside $box $::west_leg]}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

report outline_square [expr {[$die dx] == [$die dy] && [$die xMin] == 0 && [$die yMin] == 0}] \
    [format "die bounding box %.2f x %.2f um" [tdf_um [$die dx]] [tdf_um [$die dy]]]
report outline_shape [expr {![[$block getDieAreaPolygon] isRect]}] \
    "die outline is a polygon, not the full square"

set stray_rows 0
set rows 0
foreach row [$block getRows] {
    incr rows
    set box [box_of [$row getBBox]]
    if {[overlap $box $notch] || ![in_core $box]} { incr stray_rows }
}
report rows_in_l [expr {$rows > 0 && $stray_rows == 0}] "$rows rows, $stray_rows outside the L-shaped core"

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------

set blocked {}
foreach obstruction [$block getObstructions] {
    if {[inside $notch [box_of [$obstruction getBBox]]]} {
        lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
    }
}
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $blocked} { lappend open_layers $layer }
}
report notch_obstructions [expr {![llength $open_layers]}] \
    "notch obstructed on M1 to M9, open on: [expr {[llength $open_layers] ? $open_layers : {none}}]"

set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {[inside $notch [box_of [$blockage getBBox]]]} { set placement_blocked 1 }
}
report notch_blockage $placement_blocked "placement blockage over the notch"

# Global placement may leave cells in the notch for the legalizer to move,
# so standard cells are judged only once they sit on the site grid
set site [tdf_dbu 0.054]
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {([lindex [$inst getLocation] 0] - [$die xMin] - [tdf_dbu $m]) % $site != 0} {
        set legal 0
        break
    }
}
set intruders {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    if {!$legal && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} continue
    if {[overlap [box_of [$inst getBBox]] $notch]} { lappend intruders [$inst getName] }
}
report notch_empty [expr {![llength $intruders]}] \
    "[llength $intruders] instances in the notch [lrange $intruders 0 4][expr {$legal ? "" : ", cells not yet legalized"}]"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Taps, endcaps and fill are not part of the netlist that sized the outline
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[tdf_um [$master getWidth]] * [tdf_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / [tdf_core_area $side]}]
set target [dict get $settings TDF_UTILIZATION]

# Before placement the netlist must fill the target share of the L. After it,
# buffers and resizing only add, so the share may not fall below the target.
# Tie cells are placed with the floorplan, so the stage is read from the
# share of placed cells
set placed_cells 0
set loose_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^TAPCELL} [$master getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        incr placed_cells
    } else {
        incr loose_cells
    }
}
if {$placed_cells <= $loose_cells} {
    report utilization [expr {abs($utilization - $target) <= 1.0}] \
        [format "%.1f%% of the L-shaped core before placement, target %s%% +/- 1" $utilization $target]
} else {
    report utilization [expr {$utilization >= $target - 1.0}] \
        [format "%.1f%% of the L-shaped core after placement, at least %s%% - 1" $utilization $target]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
report macro_count [expr {[llength $macros] == 24}] "[llength $macros] RAM instances, 24 expected"

foreach inst $macros {
    set name [$inst getName]
    set box [box_of [$inst getBBox]]
    set orient [$inst getOrient]
    report macro_orientation/$name [expr {$orient in {R0 MY}}] "$orient"
    report macro_placed/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        [$inst getPlacementStatus]
    report macro_in_core/$name [in_core $box] [format "at %.3f %.3f" {*}[lrange $box 0 1]]

    # A side is flush with the core edge that it faces, or at least one
    # channel away from it, since narrower rows get no tap. The east and north
    # edges bound one leg each, and the notch edges only the part beside it.
    lassign $box left bottom right top
    set inner [expr {$half - $m}]
    set outer [expr {$side - $m}]
    set distances [list [expr {$left - $m}] [expr {$bottom - $m}]]
    if {$bottom < $inner} { lappend distances [expr {$outer - $right}] }
    if {$left < $inner}   { lappend distances [expr {$outer - $top}] }
    if {$top > $inner && $right <= $inner + 1e-3} { lappend distances [expr {$inner - $right}] }
    if {$right > $inner && $top <= $inner + 1e-3} { lappend distances [expr {$inner - $top}] }
    set bad {}
    foreach distance $distances {
        if {$distance > $slack && $distance < $::tdf_channel_min - 1e-3} { lappend bad [format %.3f $distance] }
    }
    report macro_edge_keepout/$name [expr {![llength $bad]}] \
        "distances to facing core edges flush or >= $::tdf_channel_min um, bad: [expr {[llength $bad] ? $bad : {none}}]"

    # The pin edge faces a channel inside the core that no other macro enters
    if {$orient eq "R0"} {
        set channel [list [expr {$left - $::tdf_channel_min}] $bottom $left $top]
    } else {
        set channel [list $right $bottom [expr {$right + $::tdf_channel_min}] $top]
    }
    set blocked_by {}
    foreach other $macros {
        if {$other ne $inst && [overlap $channel [box_of [$other getBBox]]]} {
            lappend blocked_by [$other getName]
        }
    }
    report macro_pin_channel/$name [expr {[in_core $channel] && ![llength $blocked_by]}] \
        "pin edge faces a $::tdf_channel_min um channel in the core [expr {[llength $blocked_by] ? "blocked by $blocked_by" : ""}]"
}

# Gaps between macros are a full channel wide, or no wider than the spacer
# between stacked RAMs, which lies inside both RAMs' row halos and holds no row
set spacer [expr {$::tdf_ram_gap + $slack}]
set narrow {}
foreach a $macros {
    foreach b $macros {
        if {[string compare [$a getName] [$b getName]] >= 0} continue
        lassign [box_of [$a getBBox]] al ab ar at
        lassign [box_of [$b getBBox]] bl bb br bt
        set dx [expr {max($bl - $ar, $al - $br)}]
        set dy [expr {max($bb - $at, $ab - $bt)}]
        if {$dy < 0 && $dx > $spacer && $dx < $::tdf_channel_min - 1e-3} { lappend narrow [format %.3f $dx] }
        if {$dx < 0 && $dy > $spacer && $dy < $::tdf_channel_min - 1e-3} { lappend narrow [format %.3f $dy] }
    }
}
# Rows and cells keep out of the halo that the flow cuts around each RAM
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set zones {}
foreach inst $macros {
    lassign [box_of [$inst getBBox]] left bottom right top
    lappend zones [list [expr {$left - $halo_x}] [expr {$bottom - $halo_y}] [expr {$right + $halo_x}] [expr {$top + $halo_y}]]
}
# Global placement leaves cells unlegalized and over the halos, so a
# database from before detailed placement has only its rows judged
set legalized [expr {![info exists ::env(TDF_LEGALIZED)] || $::env(TDF_LEGALIZED)}]
set in_halo {}
set objects [$block getRows]
if {$legalized} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { lappend objects $inst }
    }
} else {
    puts "NOTE macro_halo: cells not judged, the database is not legalized"
}
foreach object $objects {
    set box [box_of [$object getBBox]]
    foreach zone $zones {
        if {[overlap $box $zone]} {
            lappend in_halo [$object getName]
            break
        }
    }
}
report macro_halo [expr {![llength $in_halo]}] \
    "rows and cells at least $halo_x um (x) and $halo_y um (y) from every RAM, inside: [expr {[llength $in_halo] ? [lrange $in_halo 0 4] : {none}}]"

report macro_gaps [expr {![llength $narrow]}] \
    "facing macros stand at most $::tdf_ram_gap um or at least $::tdf_channel_min um apart, narrow gaps: [expr {[llength $narrow] ? $narrow : {none}}]"

# ----------------------------------------------------------------------------
# Bank arrangement
# ----------------------------------------------------------------------------

proc bounds {insts} {
    set left 1e9; set bottom 1e9; set right -1e9; set top -1e9
    foreach inst $insts {
        lassign [box_of [$inst getBBox]] l b r t
        set left [expr {min($left, $l)}]; set bottom [expr {min($bottom, $b)}]
        set right [expr {max($right, $r)}]; set top [expr {max($top, $t)}]
    }
    return [list $left $bottom $right $top]
}

if {[catch {
    set pool    [tdf_banks u_pool_store   fakeram7_256x128 16]
    set context [tdf_banks u_context_pipe fakeram7_256x128 4]
    set link    [tdf_banks u_link_store   fakeram7_256x32  4]
} problem]} {
    report banks_found 0 $problem
} else {
    report banks_found 1 "16 pool, 4 context and 4 link banks"

    foreach group {0 1 2 3} {
        set groups($group) [bounds [lrange $pool [expr {4 * $group}] [expr {4 * $group + 3}]]]
    }
    lassign $groups(0) l0 b0 r0 t0
    lassign $groups(1) l1 b1 r1 t1
    lassign $groups(2) l2 b2 r2 t2
    lassign $groups(3) l3 b3 r3 t3
    report pool_west_leg [expr {$r0 <= $half && $r1 <= $half && $t0 > $half && $t1 > $half && $b0 < $b1}] \
        "groups 0 and 1 along the notch's west side, group 0 nearer the inner corner"
    report pool_south_leg [expr {$t2 <= $half && $t3 <= $half && $r2 > $half && $r3 > $half && $l2 < $l3}] \
        "groups 2 and 3 along the notch's south side, group 3 at the east end"

    set context_box [bounds $context]
    report context_quadrant [expr {[lindex $context_box 2] <= $half && [lindex $context_box 3] <= $half}] \
        [format "context banks within x, y <= %.2f um" $half]

    set farthest 0.0
    foreach a $link {
        foreach b $link {
            lassign [box_of [$a getBBox]] al ab ar at
            lassign [box_of [$b getBBox]] bl bb br bt
            set dx [expr {max(0.0, max($bl - $ar, $al - $br))}]
            set dy [expr {max(0.0, max($bb - $at, $ab - $bt))}]
            set farthest [expr {max($farthest, hypot($dx, $dy))}]
        }
    }
    report link_cluster [expr {$farthest <= 40.0}] [format "link banks at most %.1f um apart, limit 40" $farthest]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge of each interface, by port name
proc pin_edge {name} {
    switch -glob $name {
        lane*   { return west }
        pick_*  { return notch }
        qstat_* { return notch }
        default { return south }
    }
}

set wrong_edge {}
set wrong_layer {}
set unplaced {}
set read_span {1e9 -1e9}
set axi_west 1e9
set other_east -1e9
set lane_sum 0.0
set lane_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend unplaced $name
        continue
    }
    foreach bpin $bpins {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {M4 M5 M6}} { lappend wrong_layer "$name:$layer" }
            lassign [box_of $shape] l b r t
            set x [expr {($l + $r) / 2.0}]
            set y [expr {($b + $t) / 2.0}]
            switch [pin_edge $name] {
                south { set ok [expr {$b <= 1e-3}] }
                west  { set ok [expr {$l <= 1e-3 && $y < $side}] }
                notch { set ok [expr {(abs($r - $half) <= 1e-3 && $y >= $half) ||
                                      (abs($t - $half) <= 1e-3 && $x >= $half)}] }
            }
            if {!$ok} { lappend wrong_edge $name }
            if {[string match m_axi_r* $name]} {
                set read_span [list [expr {min([lindex $read_span 0], $x)}] [expr {max([lindex $read_span 1], $x)}]]
            }
            if {[string match m_axi_* $name]} { set axi_west [expr {min($axi_west, $x)}] }
            if {[pin_edge $name] eq "south" && ![string match m_axi_* $name]} {
                set other_east [expr {max($other_east, $x)}]
            }
            if {[string match lane* $name]} {
                set lane_sum [expr {$lane_sum + $y}]
                incr lane_count
            }
        }
    }
}
report pins_placed [expr {![llength $unplaced]}] "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
report pin_layers [expr {![llength $wrong_layer]}] \
    "pins on M4 to M6, others: [expr {[llength $wrong_layer] ? [lrange $wrong_layer 0 9] : {none}}]"
report pin_sides [expr {![llength $wrong_edge]}] \
    "south: AXI, doorbells, ring, clocks, resets, scan; west: lanes; notch: pick, qstat; wrong: [expr {[llength $wrong_edge] ? [lrange $wrong_edge 0 9] : {none}}]"
lassign $read_span read_west read_east
report read_data_span [expr {$read_west >= 0.35 * $side - 1e-3 && $read_east <= 0.6 * $side + 1e-3}] \
    [format "R pins from x = %.1f to %.1f um, window %.1f to %.1f" $read_west $read_east [expr {0.35 * $side}] [expr {0.6 * $side}]]
report south_order [expr {$other_east < $axi_west}] \
    [format "doorbell, ring, clock, reset and scan pins end at x = %.1f um, AXI pins start at %.1f" $other_east $axi_west]
if {$lane_count} {
    set lane_centre [expr {$lane_sum / $lane_count}]
} else {
    set lane_centre 0.0
}
report lane_centre [expr {$lane_count > 0 && abs($lane_centre - $half) <= 1.0}] \
    [format "lane pins centred at y = %.2f um, S/2 = %.2f" $lane_centre $half]

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------

set lowest  [dict get $settings MIN_ROUTING_LAYER]
set highest [dict get $settings MAX_ROUTING_LAYER]
report routing_layers [expr {$highest eq "M7" && $lowest in {M1 M2}}] \
    "signals routed on $lowest to $highest, M1 to M7 allowed"

# Once routed, the wires themselves must stay on M1 to M7
set high_nets {}
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            if {[[$decoder getLayer] getName] ni {M1 M2 M3 M4 M5 M6 M7}} {
                lappend high_nets [$net getName]
                break
            }
        }
    }
}
report signal_wires [expr {![llength $high_nets]}] \
    "$routed routed nets, [llength $high_nets] with wires above M7 [lrange $high_nets 0 4]"

# Straps: anything longer than a via pad off the rail layers must be on M8 or M9
set stray_straps {}
set strap_layers {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        report supply_net/$name 0 "no $name net"
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            set length [tdf_um [expr {max([$shape getDX], [$shape getDY])}]]
            if {$length < 5.0} continue
            if {$layer in {M1 M2}} continue
            if {$layer ni $strap_layers} { lappend strap_layers $layer }
            if {$layer ni {M8 M9}} { lappend stray_straps "$name:$layer" }
        }
    }
}
report supply_layers [expr {![llength $stray_straps] && "M9" in $strap_layers && "M8" in $strap_layers}] \
    "straps on [lsort $strap_layers], rails on M1 and M2, others: [expr {[llength $stray_straps] ? [lrange $stray_straps 0 4] : {none}}]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend plain [$inst getName] }
    if {[string match SDF* $master]} { lappend scan_flops $inst }
}
report full_scan [expr {![llength $plain] && [llength $scan_flops]}] \
    "[llength $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 4]"

# A chain runs from scan_in[k] through SI and QN to scan_out[k]. Repair may
# have put buffers or hold delay cells (HB) on any of its nets, so each step
# searches through them.
proc chain_reach {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {$stitched == 0} {
    report scan_chains 1 "not stitched yet in this database"
} else {
    set seen 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [[$block findBTerm scan_in\[$chain\]] getNet]
        set length 0
        set last ""
        set roots {}
        set reaches_out 0
        set forks 0
        while {$net ne "NULL" && $length <= [llength $scan_flops]} {
            set reached [chain_reach $net]
            if {[llength $reached] > 1} { incr forks }
            lassign [lindex $reached 0] kind target
            if {$kind eq "port"} {
                set reaches_out [expr {$target eq "scan_out\[$chain\]"}]
                break
            }
            if {$kind ne "flop"} break
            incr length
            set last $target
            set root [tdf_clock_root [[$target findITerm CLK] getNet]]
            if {$root ni $roots} { lappend roots $root }
            set net [[$target findITerm QN] getNet]
        }
        set ends_on_sync [expr {$last ne "" && [string match *stage1* [$last getName]]}]
        set domain [expr {$chain == 15 ? "ring_clk" : "clk"}]
        report scan_chain/$chain [expr {$length > 0 && $reaches_out && !$forks && !$ends_on_sync && $roots eq $domain}] \
            "$length flops on $roots, reaches scan_out\[$chain\]: $reaches_out, forks: $forks, ends on a synchronizer first stage: $ends_on_sync"
        incr seen $length
    }
    report scan_coverage [expr {$seen == [llength $scan_flops]}] \
        "[llength $scan_flops] scan flops, $seen in chains"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_floorplan: $failures failures"
if {$failures} {
    exit 1
}
