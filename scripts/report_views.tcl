# ============================================================================
# report_views.tcl : port timing of tdf through its Liberty view
# ============================================================================

# The view is instantiated alone in a top and timed against the block's own
# SDC, as a chip would time it, with the budgets moved by the block's clock
# arrival, which the view's arcs already hold.
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $platform/lib/NLDM
set corner $::env(TDF_CORNER)
set mode $::env(TDF_MODE)
set out $::env(TDF_OUT)
set name tdf_${mode}_$corner

# ----------------------------------------------------------------------------
# Libraries and top
# ----------------------------------------------------------------------------

switch $corner {
    slow    { set code SS; set ram ss }
    typical { set code TT; set ram tt }
    fast    { set code FF; set ram ff }
    default { error "report_views.tcl: unknown corner $corner" }
}
foreach flavor {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $kit/asap7sc7p5t_[format $group $flavor $code]
    }
}
read_liberty $root/views/fakeram7_256x128_$ram.lib
read_liberty $root/views/fakeram7_256x32_$ram.lib
read_liberty -max $out/$name.lib
read_liberty -min $out/${name}_min.lib

# The top has the view's ports, buses as the view declares them, and one
# instance of the view
set channel [open $out/$name.lib]
set text [read $channel]
close $channel
set declarations {}
foreach {- type from to} [regexp -all -inline {type \("([^"]+)"\) \{[^\}]*?bit_from : ([0-9]+);\s*bit_to : ([0-9]+);} $text] {
    set range($type) "\[$from:$to\]"
}
foreach {- bus type direction} [regexp -all -inline {bus\("([^"]+)"\) \{\s*bus_type : (\S+);\s*direction : (\S+);} $text] {
    lappend declarations "$direction $range($type) $bus"
}
foreach {- pin direction} [regexp -all -inline {\n    pin\("([^"\[]+)"\) \{\s*direction : (\S+);} $text] {
    lappend declarations "$direction $pin"
}
set ports [lmap declaration $declarations {lindex $declaration end}]
set top $out/$name.top.v
set channel [open $top w]
puts $channel "module tdf_top ([join $ports {, }]);"
foreach declaration $declarations {
    puts $channel "  $declaration;"
}
puts $channel "  tdf u_tdf ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top
link_design tdf_top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC's reference register is the view's own clock pin here, so each port
# delay is moved by the clock arrival behind that pin at the block's reference
# register, the late one for setup and the early one for hold, as the timer
# takes a reference pin's arrival for inputs and outputs alike.
source $out/$name.clocks.tcl

proc moved {direction args} {
    set clock ""
    set sides {}
    set words {}
    set values {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -clock          { set clock [lindex $args [incr index]]; lappend words $word $clock }
            -reference_pin  { lappend words $word [lindex $args [incr index]] }
            -max - -min     { lappend sides $word }
            default         {
                if {[string index $word 0] eq "-"} { lappend words $word } else { lappend values $word }
            }
        }
    }
    lassign $values delay objects
    if {![llength $sides]} { set sides {-max -min} }
    foreach side $sides {
        set arrival [expr {$side eq "-max" ? "late" : "early"}]
        set shift $::tdf_clock_arrival($clock,$arrival)
        set value [expr {$direction eq "input" ? $delay + $shift : $delay - $shift}]
        ::tdf_original_$direction {*}$words $side $value $objects
    }
}
rename set_input_delay  ::tdf_original_input
rename set_output_delay ::tdf_original_output
proc set_input_delay  {args} { moved input {*}$args }
proc set_output_delay {args} { moved output {*}$args }

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $root/flow/tdf.sdc


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Each port's worst slack through the view against the writing session's
set channel [open $out/$name.slack]
set session {}
while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign $line port setup hold
    dict set session $port [list $setup $hold]
}
close $channel

set channel [open $out/$name.view.slack w]
puts $channel "# [file tail $out/$name.view.slack] : tdf port slack through the view"
puts $channel "# Written by scripts/report_views.tcl from $name.lib. Port, worst setup and hold in ps."
dict for {port figures} $session {
    set object [get_ports $port]
    puts $channel [format "%-24s %10s %10s" $port [get_property $object slack_max] [get_property $object slack_min]]
}
close $channel

# The resets keep the model's nominal arcs and are left out
set asynchronous {rst_n ring_rst_n}
set outputs [lmap object [all_outputs] {get_full_name $object}]
foreach check {setup hold} column {0 1} side {max min} {
    foreach group {inputs outputs} {
        set worst_view {}
        set worst_session {}
        set low {}
        set high {}
        dict for {port figures} $session {
            if {$port in $asynchronous || ($port in $outputs) != ($group eq "outputs")} continue

            # Ports held by case analysis have no path in the session, and the
            # timer gives them a meaningless slack through the view
            set expected [lindex $figures $column]
            if {$expected eq "INF"} continue
            set measured [get_property [get_ports $port] slack_$side]
            if {$measured eq "INF"} {
                error "report_views.tcl: $port $check has no path through the view, $expected ps in the session"
            }
            if {![llength $worst_view] || $measured < [lindex $worst_view 0]} {
                set worst_view [list $measured $port]
            }
            if {![llength $worst_session] || $expected < [lindex $worst_session 0]} {
                set worst_session [list $expected $port]
            }
            set difference [expr {$measured - $expected}]
            if {![llength $low] || $difference < [lindex $low 0]} { set low [list $difference $port] }
            if {![llength $high] || $difference > [lindex $high 0]} { set high [list $difference $port] }
        }
        if {![llength $worst_view]} {
            error "report_views.tcl: no $check path at the $group"
        }
        puts [format "view %s %s %s %s: %.1f (%s) through the view, %.1f (%s) in the session, differences %+.1f (%s) to %+.1f (%s)" \
                  $mode $corner $check $group {*}$worst_view {*}$worst_session {*}$low {*}$high]
    }
}
