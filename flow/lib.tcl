# ============================================================================
# lib.tcl : floorplan geometry and helpers shared by the hooks
# ============================================================================

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# Sizes in um. The outline side is a multiple of 1.08 um, so that the notch
# corner at S/2 falls on the row (0.27) and site (0.054) grids.
set ::tdf_grid        1.08
set ::tdf_margin      1.08
# A channel must be 14 um wide at least. The floorplan makes the channels
# between RAM pin edges 16 um wide, which leaves 12 um of rows between the
# halos, so that every row there crosses an M9 strap of each net.
set ::tdf_channel_min 14.0
set ::tdf_channel     16.0
set ::tdf_notch_gap   14.0
set ::tdf_south_strip 20.0
# RAMs stacked in a column stand this far apart. Abutted, the clock pin at the
# top of one (24 nm from its edge) and the first read pin at the bottom of the
# next (48 nm) left the router 26 M4 spacing violations that no pass could
# remove (run r3). A multiple of the M4 pitch keeps the pins on tracks.
set ::tdf_ram_gap     0.48

# M9 straps: one of each net every pitch, ground first at the offset from the
# core's west edge, power half a pitch later
set ::tdf_strap_width  0.8
set ::tdf_strap_pitch  10.0
set ::tdf_strap_offset 2.0

proc tdf_um {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDefUnits])}]
}

proc tdf_dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDefUnits])}]
}

# Side of the square bounding box, read back from the die
proc tdf_side {} {
    return [tdf_um [[[ord::get_db_block] getDieArea] dx]]
}

# Core outline: the die's L inset by the margin on every edge
proc tdf_core_points {side} {
    set half [expr {$side / 2.0}]
    set m $::tdf_margin
    return [list $m $m [expr {$side - $m}] $m [expr {$side - $m}] [expr {$half - $m}] \
                [expr {$half - $m}] [expr {$half - $m}] [expr {$half - $m}] [expr {$side - $m}] \
                $m [expr {$side - $m}]]
}

proc tdf_core_area {side} {
    set inner [expr {$side - 2.0 * $::tdf_margin}]
    return [expr {$inner * $inner - ($side / 2.0) * ($side / 2.0)}]
}

# True if a RAM from left to left + width is crossed by an M9 strap of each
# net at least half a micron inside its edges, where its M4 straps and the
# via stacks down to them are whole
proc tdf_crosses_both {left width} {
    set inset [expr {$::tdf_strap_width / 2.0 + 0.5}]
    foreach shift {0.0 0.5} {
        set first [expr {$::tdf_margin + $::tdf_strap_offset + $shift * $::tdf_strap_pitch}]
        set index [expr {ceil(($left + $inset - $first) / $::tdf_strap_pitch)}]
        set centre [expr {$first + $index * $::tdf_strap_pitch}]
        if {$centre + $inset > $left + $width} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The scan twin of a plain flop master, or "" for any other master
proc tdf_scan_master {name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} {
        return "SDFHx${drive}_ASAP7_75t_$flavor"
    }
    if {[regexp {^DFFLQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} {
        return "SDFLx${drive}_ASAP7_75t_$flavor"
    }
    return ""
}

# The clock port behind a net, through buffers, inverters and clock gates
proc tdf_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# The clock gate that drives a register's clock, through buffers, or "free"
# for a register on the ungated tree
proc tdf_clock_group {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return free }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return free }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return free }
        set net [$input getNet]
        if {$net eq "NULL"} { return free }
    }
    return free
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Macros of one unit, as a list ordered by bank number. The bank number is the
# first index in the instance name below the unit.
proc tdf_banks {unit master count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp "^${unit}/\[^0-9\]*(\[0-9\]+)" $name -> bank]} continue
        if {[dict exists $found $bank]} {
            error "tdf_banks: two $master instances for bank $bank of $unit"
        }
        dict set found $bank $inst
    }
    set banks {}
    for {set bank 0} {$bank < $count} {incr bank} {
        if {![dict exists $found $bank]} {
            error "tdf_banks: no $master instance for bank $bank of $unit"
        }
        lappend banks [dict get $found $bank]
    }
    if {[dict size $found] != $count} {
        error "tdf_banks: $unit has [dict size $found] $master instances, expected $count"
    }
    return $banks
}

# Positions on the site grid (0.054 um), rounded down or up
proc tdf_site_floor {value} {
    return [expr {0.054 * floor($value / 0.054 + 1e-6)}]
}

proc tdf_site_ceil {value} {
    return [expr {0.054 * ceil($value / 0.054 - 1e-6)}]
}

# Distance from the west column to the east column of a cluster, rounded up
# to the site grid so that the channel is never narrower than asked for
proc tdf_column_step {width} {
    return [tdf_site_ceil [expr {$width + $::tdf_channel}]]
}

# Places four banks as two columns around one channel, pins facing it, and
# returns the cluster's right edge. The west column is mirrored. Banks 0 and 1
# stand in the lower row.
proc tdf_place_cluster {banks x y} {
    set master [[lindex $banks 0] getMaster]
    set width  [tdf_um [$master getWidth]]
    set height [tdf_um [$master getHeight]]
    set x      [tdf_site_floor $x]
    set y      [expr {0.048 * floor($y / 0.048 + 1e-6)}]
    set east   [expr {$x + [tdf_column_step $width]}]
    set upper  [expr {$y + $height + $::tdf_ram_gap}]
    set spots  [list [list $x $y MY] [list $east $y R0] \
                    [list $x $upper MY] [list $east $upper R0]]
    foreach inst $banks spot $spots {
        lassign $spot left bottom orient
        tdf_place_macro $inst $left $bottom $orient
    }
    return [expr {$east + $width}]
}

# Lower left corner in um, already on the site grid and on the M4 pitch, so
# that the RAM's pins sit on tracks
proc tdf_place_macro {inst left bottom orient} {
    $inst setOrient $orient
    $inst setLocation [tdf_dbu $left] [tdf_dbu $bottom]
    $inst setPlacementStatus FIRM
}

# Routing keep-out over the strip between the core and the notch. The
# router ran an M2 wire out of the core into this strip and left it 13 nm
# from the notch's obstruction on runs r7 to r7w, where twelve passes did not
# move it; with M2 kept out, run r7z ran an M3 wire up the strip and left the
# end of its M4 branch 43 nm short of the spacing to that obstruction. The
# strip holds no cell pin, so M2 is kept out along its whole length, and M3
# to M7 everywhere but across the ports that the top level abuts on the
# notch's edges (31 on M5 along its south edge), which get a window of a
# micron each side to reach them. The keep-out starts a row height beyond the
# core. On M1 and M2 and a site beyond it, where the last row's cells and
# rail lie 45 nm away across the core's edge, the router's first two passes
# of run r7y kept 434 M1 and about 745 M2 spacing violations that neither
# pass reduced.
proc tdf_notch_strip_keepout {block} {
    set tech  [ord::get_db_tech]
    set half  [tdf_dbu [expr {[tdf_side] / 2.0}]]
    set side  [tdf_dbu [tdf_side]]
    set inner [expr {$half - [tdf_dbu $::tdf_margin] + [tdf_dbu 0.27]}]
    set reach [tdf_dbu 1.0]
    # Spans of the ports along each leg of the strip: x along the south
    # edge of the notch, y along its west edge
    set south {}
    set west {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set x0 [$box xMin]; set y0 [$box yMin]
                set x1 [$box xMax]; set y1 [$box yMax]
                if {$x1 <= $inner || $y1 <= $inner} continue
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M2"} {
                    error "lib: port [$term getName] lies on M2 in the notch strip"
                }
                if {$y1 <= $half} {
                    lappend south [list [expr {$x0 - $reach}] [expr {$x1 + $reach}]]
                } elseif {$x1 <= $half} {
                    lappend west [list [expr {$y0 - $reach}] [expr {$y1 + $reach}]]
                } else {
                    error "lib: port [$term getName] lies inside the notch"
                }
            }
        }
    }
    foreach name {M2 M3 M4 M5 M6 M7} {
        set handle [$tech findLayer $name]
        if {$name eq "M2"} {
            set legs [list [list $inner $side {}] [list $inner $side {}]]
        } else {
            set legs [list [list $inner $side $west] [list $inner $side $south]]
        }
        lassign $legs west_leg south_leg
        # West leg: x from inner to half, y along the leg
        foreach span [tdf_spans_outside {*}$west_leg] {
            lassign $span lo hi
            odb::dbObstruction_create $block $handle $inner $lo $half $hi
        }
        # South leg: y from inner to half, x along the leg
        foreach span [tdf_spans_outside {*}$south_leg] {
            lassign $span lo hi
            odb::dbObstruction_create $block $handle $lo $inner $hi $half
        }
    }
    puts "lib: notch strip kept out of routing, [llength $south] port shapes on its south\
          edge and [llength $west] on its west edge left open on M3 to M7"
}

# The parts of the interval lo..hi that no window covers
proc tdf_spans_outside {lo hi windows} {
    set spans {}
    set at $lo
    foreach window [lsort -integer -index 0 $windows] {
        lassign $window w0 w1
        if {$w0 > $at} {
            lappend spans [list $at [expr {min($w0, $hi)}]]
        }
        set at [expr {max($at, $w1)}]
        if {$at >= $hi} break
    }
    if {$at < $hi} {
        lappend spans [list $at $hi]
    }
    return $spans
}
