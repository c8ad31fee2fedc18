# ============================================================================
# check_placed.tcl : constraints, supplies and macros of a placed tdf
# ============================================================================

# The database comes from TDF_DATABASE and the mode from TDF_MODE (flow, func
# or shift). Every rule prints PASS or FAIL, and any FAIL ends the run with
# status 1.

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
# Design and libraries
# ----------------------------------------------------------------------------

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $kit/asap7sc7p5t_[format $group $flavor]
    }
}
read_liberty $root/views/fakeram7_256x128_ss.lib
read_liberty $root/views/fakeram7_256x32_ss.lib
read_db $::env(TDF_DATABASE)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Anything that the SDC names and does not find is reported by the timer as a
# warning, so the reading is captured and searched
if {$::env(TDF_MODE) ne "flow"} {
    set ::env(SIGNOFF_MODE) $::env(TDF_MODE)
}
utl::redirectStringBegin
set read_error [catch {read_sdc $root/flow/tdf.sdc} problem]
set reading [utl::redirectStringEnd]
set unmatched {}
foreach line [split $reading "\n"] {
    if {[regexp -nocase {not found|no match|matches nothing} $line]} { lappend unmatched [string trim $line] }
}
report sdc_read [expr {!$read_error}] [expr {$read_error ? $problem : "read in mode $::env(TDF_MODE)"}]
report sdc_names [expr {![llength $unmatched]}] \
    "[llength $unmatched] names match nothing [lrange $unmatched 0 4]"

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -multiple_clock -loops -generated_clocks
set setup [utl::redirectStringEnd]
set problems {}
foreach line [split $setup "\n"] {
    if {[string trim $line] ne ""} { lappend problems [string trim $line] }
}
report check_setup [expr {![llength $problems]}] \
    "[llength $problems] lines from check_setup [lrange $problems 0 9]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
report supply_pins [expr {![llength $loose]}] "[llength $loose] supply pins off VDD or VSS [lrange $loose 0 4]"

foreach net {VDD VSS} {
    set grid_error [catch {check_power_grid -net $net -floorplanning} problem]
    report supply_grid/$net [expr {!$grid_error}] [expr {$grid_error ? $problem : "grid connected"}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    set legal [expr {[$inst isPlaced] && [$inst getOrient] in {R0 MY}
                     && [$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                     && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]
                     && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set overlaps {}
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            lappend overlaps [$other getName]
        }
    }
    report macro_legal/[$inst getName] [expr {$legal && ![llength $overlaps]}] \
        "[$inst getOrient] [$inst getPlacementStatus], overlaps: [expr {[llength $overlaps] ? $overlaps : {none}}]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_placed: $failures failures in mode $::env(TDF_MODE)"
if {$failures} {
    exit 1
}
