# ============================================================================
# tdf.sdc : timing constraints of tdf by mode
# ============================================================================

# The flow reads this file without SIGNOFF_MODE and times the functional
# clocks with scan_en and test_mode free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "tdf.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    set core_period 10000
    set ring_period 10000
} else {
    set core_period 1120
    set ring_period 4000
}

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan and test off
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Shift mode holds scan on, SRAMs disabled and resets inactive
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

# The block's timing views are written without input drivers, since a
# driving cell would count into every arc of the views
if {![info exists ::env(TDF_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# South edge: host reads and doorbells
set south_inputs  [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*]
                              m_axi_rlast db_valid db_queue[*] db_producer[*]}]
set south_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*]
                              m_axi_arsize[*] m_axi_arburst[*] m_axi_rready db_ready}]
set_input_delay  {*}$core_outside -min 0   $south_inputs
set_input_delay  {*}$core_outside -max 615 $south_inputs
set_output_delay {*}$core_outside -min 0   $south_outputs
set_output_delay {*}$core_outside -max 615 $south_outputs

# South edge: register ring
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_outside -max 1600 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 1600 [get_ports {ring_out_valid ring_out_data[*]}]

# West edge: descriptor lanes
set lane_inputs  [get_ports {lane0_ready lane1_ready}]
set lane_outputs [get_ports {lane0_valid lane0_desc[*] lane0_queue[*] lane0_sop lane0_eop
                             lane1_valid lane1_desc[*] lane1_queue[*] lane1_sop lane1_eop}]
set_input_delay  {*}$core_outside -min 0   $lane_inputs
set_input_delay  {*}$core_outside -max 500 $lane_inputs
set_output_delay {*}$core_outside -min 0   $lane_outputs
set_output_delay {*}$core_outside -max 500 $lane_outputs

# Notch edges: scheduler picks and queue status
set notch_inputs  [get_ports {pick_valid pick_queue[*] pick_port pick_packets[*] qstat_ready}]
set notch_outputs [get_ports {pick_ready qstat_valid qstat_queue[*] qstat_ready_pkt qstat_work}]
set_input_delay  {*}$core_outside -min 0   $notch_inputs
set_input_delay  {*}$core_outside -max 450 $notch_inputs
set_output_delay {*}$core_outside -min 0   $notch_outputs
set_output_delay {*}$core_outside -max 450 $notch_outputs

# Scan: chains 0 to 14 shift on clk, chain 15 on ring_clk. Outside shift the
# chains carry no data and are held to the south-edge budget.
if {$mode eq "shift"} {
    set scan_budget 2000
} else {
    set scan_budget 615
}
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  [get_ports scan_in[$chain]]
    lappend core_scan_outputs [get_ports scan_out[$chain]]
}
set ring_scan_input  [get_ports {scan_in[15]}]
set ring_scan_output [get_ports {scan_out[15]}]
set_input_delay  {*}$core_outside -min 0             $core_scan_inputs
set_input_delay  {*}$core_outside -max $scan_budget  $core_scan_inputs
set_output_delay {*}$core_outside -min 0             $core_scan_outputs
set_output_delay {*}$core_outside -max $scan_budget  $core_scan_outputs
set_input_delay  {*}$ring_outside -min 0             $ring_scan_input
set_input_delay  {*}$ring_outside -max $scan_budget  $ring_scan_input
set_output_delay {*}$ring_outside -min 0             $ring_scan_output
set_output_delay {*}$ring_outside -max $scan_budget  $ring_scan_output

# The scan enable is held by case analysis in both sign-off modes. The flow
# leaves it free, so it is bounded there like a static input below.
if {$mode eq "flow"} {
    set_input_delay {*}$core_outside 0 [get_ports scan_en]
} else {
    set_input_delay {*}$core_outside -min 0            [get_ports scan_en]
    set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Asynchronous and static inputs
# ----------------------------------------------------------------------------

# Each reset is synchronized in its own domain by two registers, so only a
# bound on the wire to the first stage is needed and hold has no meaning.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 1120 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# test_mode and scan_en change only while the clocks run at the 10 ns shift
# period, and both sign-off modes hold them by case analysis. The flow leaves
# them free and bounds their trees to one shift period, with no hold check.
# A bound of one core period had the placer and the resizer chase a 40,000
# load enable tree instead of the functional paths.
set_input_delay {*}$core_outside 0 [get_ports test_mode]
if {$mode eq "flow"} {
    set_max_delay 10000 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
    set_false_path -hold -from [get_ports {test_mode scan_en}]
}

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The ring bridge crosses between clk and ring_clk through two-register
# synchronizers on its request and acknowledge, with the data held stable
# meanwhile. Each crossing is bounded to one core period and has no hold check.
set_max_delay 1120 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1120 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
