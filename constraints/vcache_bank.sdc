# Bank partition constraints

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {flow func shift capture bist}} {
  error "vcache_bank.sdc: unknown mode $sdc_mode"
}
puts "vcache_bank.sdc: mode $sdc_mode"

# Locate the port budget helper
if {[info exists ::env(SDC_HELPER)]} {
  set sdc_helper $::env(SDC_HELPER)
} else {
  set sdc_helper /opt/signoff/sdc.tcl
}
source $sdc_helper

# Create the core clock
if {$sdc_mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period 909.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# Hold the test inputs by mode
switch $sdc_mode {
  shift {
    # Shift opens every clock gate and moves data along the chains.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # Capture opens every clock gate and clocks the functional paths.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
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

# Derate the SRAMs
# The SRAMs have a typical view only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Budget the spine ports
# Each bank port has its register right at the port, and the partner register is in the hub,
# so one cycle carries up to 500 um of buffered spine wire (hub to bank 0 or bank 5).
# Outside the bank that needs about 80 ps clock to output and 400 ps of wire repeated with
# BUFx8 at the slow corner (0.6 to 1.0 ps/um from M4 to M2), 500 ps with derates.
# The spine gets 640 ps, which leaves room for detours and crowding.
# Inside the bank 909 - 27 - 640 = 242 ps remain for the port buffer, hold buffers and the register.
# Shift times every port at 40% of its period.
if {$sdc_mode eq "shift"} {
  set spine_budget [expr {0.4 * $clk_period}]
} else {
  set spine_budget 640.0
}
set outside [at_mean_arrival clk]

# Time the lookup requests
set request_in [get_ports {req_valid req_set* req_seq* req_tag* req_draw*}]
set_input_delay {*}$outside -max $spine_budget $request_in
set_input_delay {*}$outside -min 0.0 $request_in
set_output_delay {*}$outside -max $spine_budget [get_ports req_credit]
set_output_delay {*}$outside -min 0.0 [get_ports req_credit]

# Time the results
set result_out [get_ports {res_valid res_position* res_ref*}]
set_output_delay {*}$outside -max $spine_budget $result_out
set_output_delay {*}$outside -min 0.0 $result_out
set_input_delay {*}$outside -max $spine_budget [get_ports res_credit*]
set_input_delay {*}$outside -min 0.0 [get_ports res_credit*]

# Time the misses
set miss_out [get_ports {miss_valid miss_entry* miss_set* miss_seq* miss_tag* miss_draw*}]
set_output_delay {*}$outside -max $spine_budget $miss_out
set_output_delay {*}$outside -min 0.0 $miss_out
set_input_delay {*}$outside -max $spine_budget [get_ports miss_credit]
set_input_delay {*}$outside -min 0.0 [get_ports miss_credit]

# Time positions and releases
set writer_in [get_ports {pos_valid pos_entry* pos_position* rel_valid rel_entry* rel_ref*}]
set_input_delay {*}$outside -max $spine_budget $writer_in
set_input_delay {*}$outside -min 0.0 $writer_in

# Time reset, clear and status
set control_in [get_ports {rst_n clear_req}]
set_input_delay {*}$outside -max $spine_budget $control_in
set_input_delay {*}$outside -min 0.0 $control_in
set status_out [get_ports {bank_ready bank_idle}]
set_output_delay {*}$outside -max $spine_budget $status_out
set_output_delay {*}$outside -min 0.0 $status_out

# Time the memory test broadcast
set bist_in [get_ports {bist_en bist_valid bist_write bist_addr* bist_background bist_invert bist_clear}]
set_input_delay {*}$outside -max $spine_budget $bist_in
set_input_delay {*}$outside -min 0.0 $bist_in
set_output_delay {*}$outside -max $spine_budget [get_ports bist_fail*]
set_output_delay {*}$outside -min 0.0 [get_ports bist_fail*]

# Time the scan and test ports
set test_budget [expr {0.4 * $clk_period}]
set test_in [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max $test_budget $test_in
set_input_delay {*}$outside -min 0.0 $test_in
set_output_delay {*}$outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
