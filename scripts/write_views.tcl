# ============================================================================
# write_views.tcl : hand-off views of the routed tdf, one corner
# ============================================================================

# One corner a session: with several loaded, a written view takes the slow
# corner's clock-to-output at the fast one too.
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $platform/lib/NLDM
set corner $::env(TDF_CORNER)
set mode $::env(TDF_MODE)
set out $::env(TDF_OUT)
set database [file normalize $::env(TDF_DATABASE)]
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

switch $corner {
    slow    { set code SS; set ram ss }
    typical { set code TT; set ram tt }
    fast    { set code FF; set ram ff }
    default { error "write_views.tcl: unknown corner $corner" }
}
foreach flavor {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $kit/asap7sc7p5t_[format $group $flavor $code]
    }
}
read_liberty $root/views/fakeram7_256x128_$ram.lib
read_liberty $root/views/fakeram7_256x32_$ram.lib

read_db $database

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extracted once a corner with the kit's rules, which hold one RC set for all
# three corners. OpenRCX keeps its result to itself, so the timer sees it only
# once the SPEF is read back; without that every net is timed as a bare pin
# load, which is how an earlier version read +69.7 ps where sign-off read
# -124.6 ps on the same database.
set spef $out/tdf_$corner.spef
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    file delete tdf.totCap
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# In shift, test_mode holds every clock gate's SE at 1. OpenSTA then drops
# the gate's unconditional CLK to GCLK arc, the only one with a rising edge,
# since the condition of its other fall arc (ENA + !ENA * SE) is always
# true, and leaves every register behind the gate untimed (scan_in[0] and
# scan_out[13] among them). Sign-off reads the cells without that condition.
# SE held at 0 on the gates' own pins gives the same arcs, because the
# enable checks with and without their !SE condition hold equal tables.
# It is set ahead of the SDC, whose reference registers are chosen from
# every register's arrival.
if {$mode eq "shift"} {
    suppress_message STA 1521
    set gate_test_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] \
                            -filter "lib_pin_name == SE"]
    set_case_analysis 0 $gate_test_pins
}

# The nominal model is written without input drivers, because
# write_timing_model counts the clock port's driver into every arc. Its
# values are replaced below from the session with the sign-off drivers.
set ::env(SIGNOFF_MODE) $mode
set ::env(TDF_VIEWS) 1
set ::clock_tree_built 1
read_sdc $root/flow/tdf.sdc

# Worst arrival at a pin of each clock's paths, {clock ps}
proc arrivals {pin rf side} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator $rf $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> clock]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $clock] || ($side eq "max") == ($time > [dict get $found $clock])} {
            dict set found $clock $time
        }
    }
    $paths finish
    return $found
}

proc arrival {pin rf side clock} {
    set found [arrivals $pin $rf $side]
    if {![dict exists $found $clock]} {
        error "write_views.tcl: no $clock arrival at [get_full_name $pin]"
    }
    return [dict get $found $clock]
}

# ----------------------------------------------------------------------------
# Nominal model
# ----------------------------------------------------------------------------

set name tdf_${mode}_$corner
write_timing_model -library_name $name -cell_name tdf $out/$name.nominal.lib
set channel [open $out/$name.nominal.lib]
set nominal [split [read $channel] \n]
close $channel
file delete $out/$name.nominal.lib

# Reference registers, which the SDC picks as nearest the mean arrival
find_timing_paths -path_delay min_max -group_path_count 1
foreach clock {clk ring_clk} {
    set reference($clock) [lindex [at_mean_arrival $clock] end]
    foreach side {min max} arrival {early late} {
        set ideal($clock,$arrival) [arrival $reference($clock) rise $side $clock]
    }
}

# ----------------------------------------------------------------------------
# Session as sign-off times it
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The SDC picked its reference registers without drivers, sign-off with them.
# Where the two picks differ (ring_clk at the fast corner of run r12c), the
# view counts its port budgets from the SDC's register, so both registers
# must arrive within TDF_REFERENCE_GAP ps (1 ps unless set) of each other
# under the drivers, early and late.
set reference_gap [expr {[info exists ::env(TDF_REFERENCE_GAP)] ? $::env(TDF_REFERENCE_GAP) : 1.0}]
foreach clock {clk ring_clk} {
    set driven [lindex [at_mean_arrival $clock] end]
    if {[get_full_name $driven] eq [get_full_name $reference($clock)]} continue
    foreach side {min max} {
        set gap [expr {abs([arrival $driven rise $side $clock] - [arrival $reference($clock) rise $side $clock])}]
        puts [format "write_views: %s reference %s, sign-off's %s, %s arrivals %.2f ps apart" \
                  $clock [get_full_name $reference($clock)] [get_full_name $driven] $side $gap]
        if {$gap > $reference_gap} {
            error "write_views.tcl: $clock reference moves from [get_full_name $reference($clock)] to [get_full_name $driven] with the drivers, [format %.2f $gap] ps apart ($side), more than $reference_gap ps"
        }
    }
}

# Capture edge less uncertainty for setup, and uncertainty for hold, from the
# worst path of each clock's own group
set inputs [all_inputs -no_clocks]
foreach clock {clk ring_clk} {
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -from $inputs -path_group $clock \
                      -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} { error "write_views.tcl: no $side path from an input to $clock" }
        set end [lindex $ends 0]
        set required [sta::time_sta_ui [$end data_required_time]]
        set latency  [sta::time_sta_ui [$end target_clk_delay]]
        set check    [sta::time_sta_ui [$end margin]]
        if {$side eq "max"} {
            set capture($clock) [expr {$required - $latency + $check}]
        } else {
            set uncertainty($clock) [expr {$required - $latency - $check}]
        }
    }
}

# The resets are bounded by set_max_delay, not by a clock edge, and keep the
# model's nominal arcs
set asynchronous {rst_n ring_rst_n}

# Arrival at each port (an input's holds its input delay but not its
# driver) and each input's slack
foreach clock {clk ring_clk} {
    foreach side {min max} {
        set reference_arrival($clock,$side) [arrival $reference($clock) rise $side $clock]
    }
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set port_name [get_full_name $port]
    if {$port_name in $asynchronous} continue
    foreach rf {rise fall} {
        foreach side {max min} {
            set at($port_name,$rf,$side) [arrivals [sta::get_port_pin $port] $rf $side]
            set slack($port_name,$rf,$side) [get_property $port slack_${side}_$rf]
        }
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set channel [open $out/$name.slack w]
puts $channel "# [file tail $out/$name.slack] : tdf port slack in this session"
puts $channel "# Written by scripts/write_views.tcl from $database, with the sign-off drivers."
puts $channel "# Port, worst setup and worst hold slack in ps."
foreach port [lsort -dictionary [lmap object [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $object}]] {
    set object [get_ports $port]
    puts $channel [format "%-24s %10s %10s" $port [get_property $object slack_max] [get_property $object slack_min]]
}
close $channel

proc worst {delay args} {
    set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1 \
                  -sort_by_slack]
    if {![llength $ends]} { return "none" }
    return [format %.1f [get_property [lindex $ends 0] slack]]
}

foreach delay {max min} check {setup hold} {
    puts [format "session %s %s %s: all %s, inputs %s, outputs %s" $mode $corner $check \
              [worst $delay] [worst $delay -from $inputs] [worst $delay -to [all_outputs]]]
}

# ----------------------------------------------------------------------------
# Chip driver at the view's pins
# ----------------------------------------------------------------------------

# A top times the BUFx2 into the view's lumped pin capacitance, where the
# block's port nets have resistance behind it (pick_queue[8] at SS: 52 ps
# lumped, 63 ps into its net). The lumped delay calculator gives the top's
# figure, as the arrival at a port's first load less that at the port.
# Timing is not valid for anything else after this.
set_delay_calculator lumped_cap
find_timing_paths -path_delay min_max -group_path_count 1
foreach port [all_inputs] {
    set port_name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set load ""
    if {[$edges has_next]} { set load [[$edges next] to_pin] }
    $edges finish
    if {$load eq ""} continue
    foreach rf {rise fall} {
        foreach side {max min} {
            set port_at [arrivals $pin $rf $side]
            set load_at [arrivals $load $rf $side]
            dict for {clock time} $port_at {
                if {[dict exists $load_at $clock]} {
                    set drive($port_name,$rf,$side,$clock) [expr {[dict get $load_at $clock] - $time}]
                }
            }
        }
    }
}

# Each clock's driver delay at its pin, for a rising edge
foreach clock {clk ring_clk} {
    foreach side {min max} arrival {early late} {
        if {![info exists drive($clock,rise,$side,$clock)]} {
            error "write_views.tcl: no $side driver delay at the $clock pin"
        }
        set pin_delay($clock,$side) $drive($clock,rise,$side,$clock)
        set behind($clock,$arrival) [expr {$reference_arrival($clock,$side) - $pin_delay($clock,$side)}]
    }
}

# ----------------------------------------------------------------------------
# Timing views with OCV
# ----------------------------------------------------------------------------

# Every value is taken from the session with the sign-off drivers and
# derates, counted from the clock edge at the clock pin, so that a top that
# adds its own BUFx2 at each pin gets sign-off's slack. write_timing_model's
# own values are nominal and assume an ideal edge at every input (on run
# r3's global-route database m_axi_rvalid's setup came out at -220.1 ps
# against -177.5 ps with late data and an early clock).
#
# An input's arrival at the view's pin, as the top sees it, is its arrival
# at the port here less the clock pin's driver, plus the chip driver's
# lumped delay. A setup arc is then (E - u) - A - S and a hold arc
# A - u - S, from that arrival A and the port's slack S here. The driver's
# slew through the port net stays in S, which an ideal edge left out: at SS
# pick_queue[8]'s hold buffer sees 136 ps of slew behind the BUFx2 and 48 ps
# from an ideal edge.
#
# The top's own 5% derates apply to the clock-to-output arcs as to any cell,
# so each table is moved to give this session's arrival at the SDC's load,
# less the clock pin's driver, on top of the pin's own load, through that
# derate: late in the view for setup, early in the _min view for hold.
set ocv(max) 1.05
set ocv(min) 0.95

proc interpolate {loads values load} {
    set last [expr {[llength $loads] - 2}]
    for {set index 0} {$index < $last && $load > [lindex $loads [expr {$index + 1}]]} {incr index} {}
    lassign [lrange $loads $index [expr {$index + 1}]] x0 x1
    lassign [lrange $values $index [expr {$index + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

foreach side {max min} suffix {"" _min} {
    set view {}
    set pin ""
    set checks 0
    set tables 0
    foreach line $nominal {
        if {[regexp {^library \(} $line]} {
            set line "library (${name}$suffix) \{"
        } elseif {[regexp {^    pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
            set related ""
            set kind ""
            set rf ""
            set loads {}
        } elseif {[regexp {^      capacitance : ([0-9.]+);} $line -> pin_load]} {
        } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> kind]} {
        } elseif {[regexp {timing_type : rising_edge;} $line]} {
            set kind output
        } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> rf]} {
        } elseif {[regexp {cell_(rise|fall)\(} $line -> rf]} {
        } elseif {[regexp {(rise|fall)_transition\(} $line]} {
            set rf ""
        } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> list]} {
            set loads [split [string map {" " ""} $list] ,]
        } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head list tail] && $rf ne ""} {
            if {$kind in {setup hold} && $pin ni $asynchronous} {
                set check [expr {$kind eq "setup" ? "max" : "min"}]
                if {![dict exists $at($pin,$rf,$check) $related] || ![info exists drive($pin,$rf,$check,$related)]} {
                    error "write_views.tcl: no $related arrival at $pin"
                }
                set seen [expr {[dict get $at($pin,$rf,$check) $related] - $pin_delay($related,$check) \
                                    + $drive($pin,$rf,$check,$related)}]
                if {$kind eq "setup"} {
                    set margin [expr {$capture($related) - $seen - $slack($pin,$rf,$check)}]
                } else {
                    set margin [expr {$seen - $uncertainty($related) - $slack($pin,$rf,$check)}]
                }

                # OCV and the driver's slew move every check by tens of ps at most
                if {abs($margin - $list) > 100.0} {
                    error "write_views.tcl: $pin $kind $rf moves from $list to $margin ps"
                }
                set line [format "%s%.5f%s" $head $margin $tail]
                incr checks
            } elseif {$kind eq "output"} {
                set port [get_ports $pin]
                set values [split $list ,]
                set outside [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
                set load [expr {$pin_load + $outside}]
                if {![dict exists $at($pin,$rf,$side) $related]} {
                    error "write_views.tcl: no $related arrival at $pin"
                }
                set arrival [expr {[dict get $at($pin,$rf,$side) $related] - $pin_delay($related,$side)}]
                set target [expr {$arrival / $ocv($side)}]
                set shift [expr {$target - [interpolate $loads $values $load]}]
                if {abs($shift) > 60.0} {
                    error "write_views.tcl: $pin $rf table moves by $shift ps"
                }
                set line "$head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail"
                incr tables
            }
            set rf ""
        }
        lappend view $line
    }
    set channel [open $out/${name}$suffix.lib w]
    puts -nonewline $channel [join $view \n]
    close $channel
    puts "${name}$suffix: $checks setup and hold values and $tables clock-to-output tables from this session"
}

# ----------------------------------------------------------------------------
# Reference clock arrival
# ----------------------------------------------------------------------------

# Port budgets count from the clock at the reference register, late for
# setup and early for hold. A top that times the view adds these arrivals
# to its input delays and takes them from its output delays. They count
# from the edge at the clock pin with the BUFx2 that sign-off drives it
# with, whose slew lengthens the tree, and the ideal_ ones from an ideal edge.
set channel [open $out/$name.clocks.tcl w]
puts $channel "# $name.clocks.tcl : tdf reference clock arrival, $mode at $corner"
puts $channel "# Written by scripts/write_views.tcl from $database."
puts $channel "# Arrival in ps behind the clock pin at the register that the port budgets count"
puts $channel "# from, with a BUFx2_ASAP7_75t_R driving the pin and with an ideal edge there."
foreach clock {clk ring_clk} {
    puts $channel [format "set tdf_clock_arrival(%s,pin)   {%s}" $clock [get_full_name $reference($clock)]]
    foreach arrival {early late} {
        puts $channel [format "set tdf_clock_arrival(%s,%s) %.1f" $clock $arrival $behind($clock,$arrival)]
    }
    foreach arrival {early late} {
        puts $channel [format "set tdf_clock_arrival(%s,ideal_%s) %.1f" $clock $arrival $ideal($clock,$arrival)]
    }
}
close $channel

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------

# As the slow session reads them, with the sign-off drivers and without the
# clock gates' SE held for this session
if {$corner eq "slow"} {
    if {$mode eq "shift"} {
        unset_case_analysis $gate_test_pins
    }
    write_sdc -no_timestamp -digits 4 $out/tdf_$mode.sdc
}

# ----------------------------------------------------------------------------
# Layout views, once
# ----------------------------------------------------------------------------

if {$mode eq "func" && $corner eq "slow"} {
    source $root/scripts/write_abstract.tcl
}
