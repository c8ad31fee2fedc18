# ============================================================================
# pins.tcl : block pins by interface and edge
# ============================================================================

source $::env(TDF_ROOT)/flow/lib.tcl

set side [tdf_side]
set half [expr {$side / 2.0}]
set gap  2.0
set ::tdf_pin_depth 0.4

# Ports matching the patterns, each bus in bit order
proc tdf_ports {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                set bit 0
                regexp {\[([0-9]+)\]$} $name -> bit
                lappend matched [list $name $bit]
            }
        }
        if {![llength $matched]} {
            error "pins.tcl: no port matches $pattern"
        }
        foreach entry [lsort -integer -index 1 $matched] {
            lappend names [lindex $entry 0]
        }
    }
    return $names
}

# One run of pins along an edge, from start (um along the edge) at pitch, each
# on the first track at or after its place. South and notch-south pins run
# east on a vertical layer, west and notch-west pins run north on a
# horizontal layer. Notch pins lie inside the block against the notch edge.
proc tdf_pin_run {names edge start pitch layer} {
    set tech  [ord::get_db_tech]
    set width [tdf_um [[$tech findLayer $layer] getWidth]]
    set track_offset [dict get {M4 0.012 M5 0.012 M6 0.016} $layer]
    set half  [expr {[tdf_side] / 2.0}]
    set depth $::tdf_pin_depth
    set along $start
    foreach name $names {
        set along [expr {$track_offset + $pitch * ceil(($along - $track_offset) / $pitch - 1e-6)}]
        switch $edge {
            south       { set location [list $along 0.0]; set size [list $width $depth]; set force 1 }
            west        { set location [list 0.0 $along]; set size [list $depth $width]; set force 1 }
            notch_south { set location [list $along [expr {$half - $depth / 2.0}]]
                          set size [list $width $depth]; set force 0 }
            notch_west  { set location [list [expr {$half - $depth / 2.0}] $along]
                          set size [list $depth $width]; set force 0 }
        }
        if {$force} {
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
                -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        }
        set along [expr {$along + $pitch}]
    }
    return $along
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# R data between 0.35 S and 0.6 S, beside the beat register
set read_pins [tdf_ports m_axi_rvalid m_axi_rready m_axi_rid* m_axi_rresp* m_axi_rlast m_axi_rdata*]
set read_start [expr {0.35 * $side}]
set read_end [tdf_pin_run $read_pins south $read_start 0.144 M5]
if {$read_end > 0.6 * $side} {
    error "pins.tcl: R pins end at $read_end um, beyond 0.6 S"
}

# Read requests just west of the R data
set request_pins [tdf_ports m_axi_arvalid m_axi_arready m_axi_arid* m_axi_arlen* m_axi_arsize* \
                      m_axi_arburst* m_axi_araddr*]
set request_start [expr {$read_start - $gap - 0.144 * [llength $request_pins]}]
tdf_pin_run $request_pins south $request_start 0.144 M5

# Doorbells, ring, clocks, resets and scan further west
set other_pins [tdf_ports scan_in* scan_out* scan_en test_mode rst_n ring_rst_n clk ring_clk \
                    ring_in_valid ring_in_data* ring_out_valid ring_out_data* \
                    db_valid db_ready db_queue* db_producer*]
set other_start [expr {$request_start - $gap - 0.144 * [llength $other_pins]}]
tdf_pin_run $other_pins south $other_start 0.144 M5

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# Both lanes centred on S/2, so the far ends of the pool band are equally far
set lane_pins [tdf_ports lane0_valid lane0_ready lane0_sop lane0_eop lane0_queue* lane0_desc* \
                   lane1_desc* lane1_queue* lane1_eop lane1_sop lane1_ready lane1_valid]
set lane_start [expr {$half - 0.5 * 0.192 * [llength $lane_pins]}]
tdf_pin_run $lane_pins west $lane_start 0.192 M4

# ----------------------------------------------------------------------------
# Notch edges
# ----------------------------------------------------------------------------

# Picks and queue status next to the inner corner, where the chainers sit
set pick_pins [tdf_ports pick_valid pick_ready pick_port pick_packets* pick_queue*]
tdf_pin_run $pick_pins notch_south [expr {$half + $gap}] 0.144 M5

set status_pins [tdf_ports qstat_valid qstat_ready qstat_ready_pkt qstat_work qstat_queue*]
tdf_pin_run $status_pins notch_west [expr {$half + $gap}] 0.144 M4

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        error "pins.tcl: port [$bterm getName] has no pin"
    }
}
