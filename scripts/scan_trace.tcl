# ============================================================================
# scan_trace.tcl : scan chain lengths and polarity from a netlist
# ============================================================================

set root [file normalize [file dirname [info script]]/..]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $kit/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $root/views/fakeram7_256x128.lef
read_lef $kit/fakeram7_256x32.lef
read_verilog $::env(TDF_NETLIST)
link_design tdf

set block [ord::get_db_block]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Scan inputs and scan_out ports that one net reaches through buffers and
# inverters, each with the count of inverters on the way
proc reach {net} {
    set found {}
    set front [list [list $net 0]]
    for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
        set next {}
        foreach entry $front {
            lassign $entry net inversions
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst $inversions]
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    lappend next [list [[$inst findITerm Y] getNet] $inversions]
                } elseif {[regexp {^INV} $master]} {
                    lappend next [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
                }
            }
        }
        set front $next
    }
    return $found
}

set output [open $::env(TDF_CHAINS) w]
set failures 0
set traced 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set inversions 0
    set problem ""
    while {1} {
        if {$net eq "NULL"} {
            set problem "flop $length drives no net"
            break
        }
        set reached [reach $net]
        if {[llength $reached] != 1} {
            set problem "after $length flops the chain reaches [llength $reached] scan inputs or ports"
            break
        }
        lassign [lindex $reached 0] kind target steps
        incr inversions $steps
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} { set problem "chain ends on $target" }
            break
        }

        # A scan flop inverts from SI to QN
        incr length
        incr inversions
        if {$length > $scan_flops} {
            set problem "loop"
            break
        }
        set net [[$target findITerm QN] getNet]
    }
    if {$problem ne ""} {
        puts "FAIL scan_trace/$chain: $problem"
        incr failures
        continue
    }
    puts $output "$chain $length [expr {$inversions % 2}]"
    puts [format "scan_trace/%d: %d flops, %d inversions" $chain $length $inversions]
    incr traced $length
}
close $output

if {$traced != $scan_flops} {
    puts "FAIL scan_trace: $traced of $scan_flops scan flops lie on a chain"
    incr failures
}
puts "scan_trace: $failures failures"
if {$failures} {
    exit 1
}
