# ============================================================================
# check_vt.tcl : share of SLVT standard cells in a tdf database
# ============================================================================

set root [file normalize [file dirname [info script]]/..]
set limit 28.0

set database $::env(TDF_DATABASE)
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

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Taps, fill, decaps and endcaps carry no logic and are left out, as are the
# RAM macros. Tie cells count.
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
              ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set counts [dict create R 0 L 0 SL 0]
set areas  [dict create R 0.0 L 0.0 SL 0.0]
set skipped 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical} {
        incr skipped
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr counts $flavor
    dict set areas $flavor [expr {[dict get $areas $flavor] + [$master getWidth] * [$master getHeight]}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set area  [expr {[dict get $areas R] + [dict get $areas L] + [dict get $areas SL]}]
set failures 0

puts [format "%-8s %8s %7s %7s" flavor cells share area]
foreach flavor {R L SL} {
    puts [format "%-8s %8d %6.1f%% %6.1f%%" $flavor [dict get $counts $flavor] \
        [expr {$total ? 100.0 * [dict get $counts $flavor] / $total : 0.0}] \
        [expr {$area > 0 ? 100.0 * [dict get $areas $flavor] / $area : 0.0}]]
}
puts "check_vt: $skipped macros and physical-only cells not counted"

if {[llength $unknown]} {
    puts "FAIL vt_names: [llength $unknown] cells of no known flavour [lrange [lsort -unique $unknown] 0 4]"
    incr failures
}
if {$total == 0} {
    puts "FAIL slvt_share: no standard cells in $database"
    incr failures
} else {
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    if {$share > $limit} {
        puts [format "FAIL slvt_share: %.1f%% of %d standard cells are SLVT, limit %.0f%%" $share $total $limit]
        incr failures
    } else {
        puts [format "PASS slvt_share: %.1f%% of %d standard cells are SLVT, limit %.0f%%" $share $total $limit]
    }
}

puts "check_vt: $failures failures"
if {$failures} {
    exit 1
}
