# ============================================================================
# write_abstract.tcl : LEF abstract, pin placement and netlist of tdf
# ============================================================================

# Sourced by write_views.tcl with the final database loaded
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [expr {[$point getX] / $units}] [expr {[$point getY] / $units}]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
    set outline [lrange $outline 0 end-2]
}

# Rectangles that tile the outline, one band between each pair of vertex
# heights, each band cut where a vertical edge crosses it
set heights [lsort -real -unique [lmap {x y} $outline {set y}]]
set count [expr {[llength $outline] / 2}]
set tiles {}
foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [lrange $outline [expr {2 * $index}] [expr {2 * $index + 1}]] x0 y0
        lassign [lrange [concat $outline $outline] [expr {2 * $index + 2}] [expr {2 * $index + 3}]] x1 y1
        if {$x0 == $x1 && ($y0 - $middle) * ($y1 - $middle) < 0} {
            lappend crossings $x0
        }
    }
    foreach {left right} [lsort -real $crossings] {
        lappend tiles [list $left $bottom $right $top]
    }
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

# The kit's technology LEF has no overlap layer, so the macro's SIZE is the
# bounding square. The obstructions cover the L on every layer that the
# block routes or carries its grid on, and leave the notch free for its
# neighbour. M9 holds nothing but the supply straps, which are the pins.
set abstract $out/tdf_abstract.tmp.lef
write_abstract_lef -bloat_occupied_layers $abstract
set channel [open $abstract]
set text [read $channel]
close $channel
file delete $abstract

set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    append obstruction "    LAYER $layer ;\n"
    foreach tile $tiles {
        append obstruction [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$tile]
    }
}
append obstruction "  END\n"
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text]} {
    error "write_abstract.tcl: no obstruction section in the abstract"
}
set channel [open $out/tdf.lef w]
puts -nonewline $channel $text
close $channel

# ----------------------------------------------------------------------------
# Pin placement
# ----------------------------------------------------------------------------

# Each edge of the outline by name: the outer edges by compass side, and the
# two sides of the notch by the way they face
set low_x  [tcl::mathfunc::min {*}[lmap {x y} $outline {set x}]]
set high_x [tcl::mathfunc::max {*}[lmap {x y} $outline {set x}]]
set low_y  [tcl::mathfunc::min {*}[lmap {x y} $outline {set y}]]
set high_y [tcl::mathfunc::max {*}[lmap {x y} $outline {set y}]]
set edges {}
for {set index 0} {$index < $count} {incr index} {
    lassign [lrange $outline [expr {2 * $index}] [expr {2 * $index + 1}]] x0 y0
    lassign [lrange [concat $outline $outline] [expr {2 * $index + 2}] [expr {2 * $index + 3}]] x1 y1
    if {$y0 == $y1} {
        set edge_name [expr {$y0 == $low_y ? "south" : $y0 == $high_y ? "north" : "notch_south"}]
    } else {
        set edge_name [expr {$x0 == $low_x ? "west" : $x0 == $high_x ? "east" : "notch_west"}]
    }
    lappend edges [list $edge_name [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                       [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set rect [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
                          [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
            lassign $rect left bottom right top
            set side ""
            foreach edge $edges {
                lassign $edge edge_name x0 y0 x1 y1
                if {$x0 == $x1 && ($left == $x0 || $right == $x0) && $bottom >= $y0 && $top <= $y1} {
                    set side $edge_name
                }
                if {$y0 == $y1 && ($bottom == $y0 || $top == $y0) && $left >= $x0 && $right <= $x1} {
                    set side $edge_name
                }
            }
            if {$side eq ""} {
                error "write_abstract.tcl: pin [$bterm getName] at $rect touches no edge"
            }
            set along [expr {$side in {south north notch_south} ? $left : $bottom}]
            lappend pins [list $side $along [$bterm getName] [string tolower [$bterm getIoType]] $layer {*}$rect]
        }
    }
}

set channel [open $out/tdf_pins.tcl w]
puts $channel "# tdf_pins.tcl : tdf pin placement"
puts $channel "# Written by scripts/write_views.tcl from $database."
puts $channel "# Coordinates in um from the block's lower-left corner. Each pin is"
puts $channel "# {name direction layer edge x0 y0 x1 y1}. notch_south is the notch's"
puts $channel "# south side (facing north), notch_west its west side (facing east)."
puts $channel [format "set tdf_outline {%s}" [lmap value $outline {format %.3f $value}]]
puts $channel "set tdf_pins {"
foreach pin [lsort -index 0 [lsort -real -index 1 $pins]] {
    lassign $pin side along pin_name direction layer left bottom right top
    puts $channel [format "    {%s %s %s %s %.3f %.3f %.3f %.3f}" \
                       [list $pin_name] $direction $layer $side $left $bottom $right $top]
}
puts $channel "}"
close $channel

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Fill, decap and tap cells have no timing view and stay out
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![llength [get_lib_cells -quiet */[$master getName]]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/tdf.v
