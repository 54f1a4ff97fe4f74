# Top-level constraints

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {flow func shift capture bist}} {
  error "vcache.sdc: unknown mode $sdc_mode"
}
puts "vcache.sdc: mode $sdc_mode"

# Locate the port budget helper
if {[info exists ::env(SDC_HELPER)]} {
  set sdc_helper $::env(SDC_HELPER)
} else {
  set sdc_helper /opt/signoff/sdc.tcl
}
source $sdc_helper

# Create the core and fabric clocks
# Shift drives clk and hclk from one tester source in phase, so the two clocks have the same
# waveform there and every path between them is timed.
if {$sdc_mode eq "shift"} {
  set clk_period 10000.0
  set hclk_period 10000.0
} else {
  set clk_period 909.0
  set hclk_period 1876.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Create the TAP clock
# The BIST synchronizers on tck are scanned, so shift pulses tck with the other scan clocks.
# The TAP itself stays in reset under trst_n while it does.
set tck_period [expr {$sdc_mode eq "shift" ? 10000.0 : 20000.0}]
create_clock -name tck -period $tck_period [get_ports tck]

# Add clock uncertainty
set_clock_uncertainty -setup 27.0 [get_clocks {clk hclk tck}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk hclk tck}]

# Hold the test inputs by mode
switch $sdc_mode {
  shift {
    # Shift opens every clock gate and moves data along the chains.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    # The tester holds both resets released while it shifts. In test_mode only the reset
    # synchronizers' own flops see them, and their state is bypassed.
    set_case_analysis 1 [get_ports rst_n]
    set_case_analysis 1 [get_ports hresetn]
  }
  capture {
    # Capture opens every clock gate and clocks the functional paths.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # The tester holds both resets released through the at-speed launch and capture.
    set_case_analysis 1 [get_ports rst_n]
    set_case_analysis 1 [get_ports hresetn]
  }
  func -
  bist {
    # Functional and memory test runs keep test and scan off.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Load every output
set_load 10.0 [all_outputs]

# Drive every input
# Timing views are written with TIMING_VIEWS=1, which leaves the drivers out, because the
# view writer would count the clock port's driver into every arc.
set timing_views 0
if {[info exists ::TIMING_VIEWS]} {
  set timing_views $::TIMING_VIEWS
} elseif {[info exists ::env(TIMING_VIEWS)]} {
  set timing_views $::env(TIMING_VIEWS)
}
if {!$timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Set the interface budgets
# Shift holds every functional port to 40% of the shift period.
proc core_budget {budget} {
  upvar sdc_mode sdc_mode clk_period clk_period
  expr {$sdc_mode eq "shift" ? 0.4 * $clk_period : $budget}
}
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]
set tap_outside [at_mean_arrival tck]

# Time the triangle input
set triangle_in [get_ports {tri_in_valid tri_in_first tri_in_index* tri_in_draw*}]
set_input_delay {*}$core_outside -max [core_budget 320.0] $triangle_in
set_input_delay {*}$core_outside -min 0.0 $triangle_in
set_output_delay {*}$core_outside -max [core_budget 320.0] [get_ports tri_in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports tri_in_ready]

# Time the triangle output
set triangle_out [get_ports {tri_out_valid tri_out_position* tri_out_ref*}]
set_output_delay {*}$core_outside -max [core_budget 365.0] $triangle_out
set_output_delay {*}$core_outside -min 0.0 $triangle_out
set_input_delay {*}$core_outside -max [core_budget 365.0] [get_ports tri_out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports tri_out_ready]

# Time shader dispatch and results
set shader_in [get_ports {dispatch_ready shaded_valid shaded_tag* shaded_position*}]
set shader_out [get_ports {dispatch_valid dispatch_index* dispatch_draw* dispatch_tag* shaded_ready}]
set_input_delay {*}$core_outside -max [core_budget 500.0] $shader_in
set_input_delay {*}$core_outside -min 0.0 $shader_in
set_output_delay {*}$core_outside -max [core_budget 500.0] $shader_out
set_output_delay {*}$core_outside -min 0.0 $shader_out

# Time the AXI write master
set axi_in [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp*}]
set axi_out [get_ports -filter "direction == output" {m_axi_aw* m_axi_w* m_axi_bready}]
set_input_delay {*}$core_outside -max [core_budget 455.0] $axi_in
set_input_delay {*}$core_outside -min 0.0 $axi_in
set_output_delay {*}$core_outside -max [core_budget 455.0] $axi_out
set_output_delay {*}$core_outside -min 0.0 $axi_out

# Time the AHB-Lite port
set ahb_budget [expr {$sdc_mode eq "shift" ? 0.4 * $hclk_period : 940.0}]
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_outside -max $ahb_budget $ahb_in
set_input_delay {*}$fabric_outside -min 0.0 $ahb_in
set_output_delay {*}$fabric_outside -max $ahb_budget $ahb_out
set_output_delay {*}$fabric_outside -min 0.0 $ahb_out

# Time the fabric reset as an AHB input
# AMBA releases HRESETn synchronously to HCLK, so the AHB data phase flops sample hresetn as a
# synchronous input and it gets the AHB budget. Only its path into the reset synchronizer is bounded
# below as an asynchronous one.
set_input_delay {*}$fabric_outside -max $ahb_budget [get_ports hresetn]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports hresetn]

# Time the TAP
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$tap_outside -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports tdo]

# Time the scan ports
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# Bound the static test inputs in the flow
# The flow leaves test_mode and scan_en free so that shift paths get hold repair. Both reach
# every clock domain and stay still within a mode, so their paths to registers are bounded by
# one core period. Their paths to outputs exist only in test, where the tester waits for them.
if {$sdc_mode eq "flow"} {
  set_max_delay -ignore_clock_latency -from [get_ports {test_mode scan_en}] -to [all_registers] $clk_period
  set_false_path -hold -from [get_ports {test_mode scan_en}]
}

# Bound the core and fabric resets
# Outside test the resets assert at any time and are released through reset synchronizers,
# so their paths to registers are bounded by one core period instead of a budget. For hresetn
# the bound covers its synchronizer only, so the AHB data phase flops keep the AHB budget. The
# timer counts the AHB input delay into that bound, so the budget is added to it to leave one core
# period inside the block.
if {$sdc_mode in {flow func bist}} {
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [all_registers] $clk_period
  set_false_path -hold -from [get_ports rst_n]
  set fabric_reset_sync [get_cells {*u_hclk_reset_sync.stage*}]
  set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to $fabric_reset_sync \
    [expr {$ahb_budget + $clk_period}]
  set_false_path -hold -from [get_ports hresetn] -to $fabric_reset_sync
}

# Bound the TAP reset
# trst_n clears and releases the TAP's flops directly, and only the eight tck flops of the BIST
# status synchronizer take a synchronized copy. Its release needs no hold check because tms must be
# high while it rises, so every TAP flop's D input then equals its reset value. It is bounded by
# half a tck period instead of a budget.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] [expr {0.5 * $tck_period}]
set_false_path -hold -from [get_ports trst_n]

# Bound the crossings
# clk, hclk and tck are asynchronous outside shift. Each synchronizer's first stage and each
# held word that a synchronized request qualifies is bounded by one core period, and hold is
# not checked. Paths between the clocks that none of these name stay timed as synchronous.
# Shift keeps the same bounds: scan_en selects every scan flop's scan input there, so no
# crossing delivers data, and the hclk tree is about 650 ps shorter than the clk tree.
set crossing_bound $clk_period

# The configuration request and its held words cross from hclk to the core.
set config_sync [get_cells {*u_cfg_sync.u_req_sync.stage1*}]
set config_words [get_cells {*u_cfg_sync.hold_*}]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $config_sync $crossing_bound
set_false_path -hold -from [get_clocks hclk] -to $config_sync
set_max_delay -ignore_clock_latency -from $config_words -to [get_clocks clk] $crossing_bound
set_false_path -hold -from $config_words -to [get_clocks clk]

# The configuration acknowledge returns from the core to hclk.
set config_ack [get_cells {*u_cfg_sync.u_ack_sync.stage1*}]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $config_ack $crossing_bound
set_false_path -hold -from [get_clocks clk] -to $config_ack

# The status request and its held snapshot cross from the core to hclk.
set status_sync [get_cells {*u_status_sync.u_req_sync.stage1*}]
set status_words [get_cells {*u_status_sync.hold_q*}]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $status_sync $crossing_bound
set_false_path -hold -from [get_clocks clk] -to $status_sync
set_max_delay -ignore_clock_latency -from $status_words -to [get_clocks hclk] $crossing_bound
set_false_path -hold -from $status_words -to [get_clocks hclk]

# The status acknowledge returns from hclk to the core.
set status_ack [get_cells {*u_status_sync.u_ack_sync.stage1*}]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $status_ack $crossing_bound
set_false_path -hold -from [get_clocks hclk] -to $status_ack

# The BIST start request and its held mode bits cross from tck to the core.
set bist_start [get_cells {*u_bist_sync.u_start_sync.stage1*}]
set bist_mode_bits [get_cells {*u_tap.u_ctrl*}]
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to $bist_start $crossing_bound
set_false_path -hold -from [get_clocks tck] -to $bist_start
set_max_delay -ignore_clock_latency -from $bist_mode_bits -to [get_clocks clk] $crossing_bound
set_false_path -hold -from $bist_mode_bits -to [get_clocks clk]

# The BIST status levels and the held fail bits cross from the core to tck.
set bist_status [get_cells {*u_bist_sync.u_status_sync.stage1*}]
set bist_fail_bits [get_cells {*u_mbist.fail*}]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $bist_status $crossing_bound
set_false_path -hold -from [get_clocks clk] -to $bist_status
set_max_delay -ignore_clock_latency -from $bist_fail_bits -to [get_clocks tck] $crossing_bound
set_false_path -hold -from $bist_fail_bits -to [get_clocks tck]

# Bound the scan hops between clock trees outside shift
# No data crosses a lockup latch outside shift. Each latch's output reaches only the scan input
# of one scan flop, or a partition's scan_in, which reaches only scan inputs inside. An SDFH flop
# loads SI only while SE is high, and every SE follows scan_en, which func, capture and bist hold
# low. The netlist testbench checks both on the routed netlists: no latch output reaches anything
# but scan inputs, and no flop behind a latch has SE high at its clock edge.
# Case analysis on scan_en leaves the hops timed, because the SDFH cell keeps an unconditional
# setup and hold check on SI beside those conditioned on SE, and the partition's timing view
# checks scan_in in every mode. At the functional periods the half-cycle hops into and out of the
# partitions, which stay inside clk, miss setup, and the hops between clk, hclk and tck are
# crossings. Every hop therefore keeps a bound of one core period without a hold check, as the
# other crossings do. The flow does the same: the latch holds its data for half a shift period
# after the launching edge, so shift meets hold at the hop without repair, while at the functional
# periods of clk and hclk the flow would see edges that shift never has and pad the hop with a
# nanosecond of hold buffers. The latches exist once the chains are stitched after placement.
set lockups [get_cells -quiet {scan_lockup_*}]
if {[llength $lockups] > 0 && $sdc_mode ne "shift"} {
  set lockup_outputs [get_pins -of_objects $lockups -filter {direction == output}]
  set_max_delay -ignore_clock_latency -through $lockup_outputs $crossing_bound
  set_false_path -hold -through $lockup_outputs
}
