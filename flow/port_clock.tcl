# Clock arrival at the port registers

source flow/util.tcl
source $::env(SETTINGS)
source flow/platform.tcl
set out_dir $::env(OUT_DIR)
set mode $::env(SIGNOFF_MODE)

# Read the routed layout and its parasitics
read_def $out_dir/6_final.def
read_spef $out_dir/6_final.spef

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set clocks {clk hclk tck}

# Find the registers that the port paths start or end at
# Input paths are found as the timer times them, so that case analysis drops the scan inputs outside shift.
# The asynchronous inputs and the reset pins of the synchronizers are bounded rather than budgeted, so they
# are left out.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [concat $clocks $asynchronous_inputs]} {
    lappend inputs $port
  }
}
set port_instances [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![$pin is_top_level_port] && ![regexp {/(RESETN|SETN)$} [get_full_name $pin]]} {
    dict set port_instances [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set port_instances [get_full_name [get_cells -of_objects $pin]] 1
  }
}
puts "port_clock: $mode $lib_corner: [dict size $port_instances] registers on port paths"

# Write each clock's mean over all its registers and the spread at its port registers
# Every flop here triggers on the rising edge at its pin, so a register on the clock's falling edge
# gets it through an inverter, and its latency counts from the falling edge.
set ps [sta::time_sta_ui 1e-12]
foreach clock $clocks {
  set reference [mean_clock_arrival $clock]
  puts "port_clock: $mode $lib_corner $clock reference pin [get_full_name [lindex [at_mean_arrival $clock] 3]]"
  set edges [lmap time [[lindex [get_clocks $clock] 0] waveform] {sta::time_sta_ui $time}]
  set times {}
  set worst {}
  foreach option {-rise_clock -fall_clock} edge $edges {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set instance [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $port_instances $instance]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      set time [expr {($early + $late) / 2 - $edge}]
      lappend times $time
      if {$worst eq "" || abs($time - $reference) > abs([lindex $worst 1] - $reference)} {
        set worst [list [get_full_name $pin] $time]
      }
    }
  }
  if {![llength $times]} {
    error "port_clock: no port register found on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "port_clock: %s %s %s reference %.1f ps, %d port registers from %.1f to %.1f ps, mean %.1f ps, farthest %s at %.1f ps" \
    $mode $lib_corner $clock [expr {$reference / $ps}] [llength $times] [expr {$low / $ps}] [expr {$high / $ps}] \
    [expr {$mean / $ps}] [lindex $worst 0] [expr {[lindex $worst 1] / $ps}]]
}
