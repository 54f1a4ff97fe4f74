# Timing ECO on the routed layout

source flow/util.tcl
source $::env(SETTINGS)
source flow/corners.tcl
source flow/checks.tcl
source flow/reroute.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the routes
read_db $out_dir/5_2_route.odb
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the extracted routes
# Each corner reads the extracted file on its own, so that the fast corner keeps its own delays.
proc time_extracted {out_dir report_dir stage} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/$stage.spef
  }
  # Read the constraints again, so that the port budgets count from the reference register of
  # these parasitics. Read before them, the reference register was one whose clock came 7.4 ps
  # earlier at SS (run T18e), and the repair left a writer port register's input from
  # shaded_position 3.5 ps short in the final stage's timing of the slow corner alone.
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
  report_stage_timing $report_dir $stage
  report_check_types -max_slew -max_capacitance -violators > $report_dir/${stage}_electrical.rpt
  foreach report {wns whs tns ths} {
    puts "eco: $stage [string trim [read [set handle [open $report_dir/${stage}_$report.rpt]]]]"
    close $handle
  }
}
time_extracted $out_dir $report_dir 5_3_eco_input

# Legalize the changed cells and route their nets
proc route_changes {report_dir} {
  global route_bottom_layer route_top_layer route_iterations
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_iterations
}

# Reroute the nets of any violation between two signal nets, which extraction refuses
proc mend_violations {report_dir} {
  drt::check_drc -output_file $report_dir/5_3_eco_drc.rpt
  reroute_shorts $report_dir/5_3_eco_drc.rpt 2 eco
}

# Input ports whose net reaches a standard cell other than a buffer
# Each entry is {port net {load pins}}; clock nets and the partitions' pins are left out.
proc ports_meeting_logic {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      if {![$master isBlock] && ![string match BUF* [$master getName]]} {
        lappend loads $term
      }
    }
    if {[llength $loads] > 0} {
      lappend found [list $bterm $net $loads]
    }
  }
  return $found
}

# Give each input port a buffer ahead of its logic, and keep the repairs off the ports' nets
# The tree stage buffers every port, but the repairs after it may wire logic straight to a port:
# in run T18g shaded_valid met an AND gate, and sign-off's electrical check failed on it. Each such
# port gets a buffer here, halfway to its logic, before the repairs, which then time the paths
# through it and leave every input port's net as it is.
set port_fixes [ports_meeting_logic]
puts "eco: [llength $port_fixes] input ports meet logic with no buffer between"
if {[llength $port_fixes] > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set index 0
  foreach fix $port_fixes {
    lassign $fix bterm net loads
    set port_box [$bterm getBBox]
    set xs {}
    set ys {}
    set pins {}
    foreach term $loads {
      set box [$term getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
      set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
      lappend pins [get_pins [string map {[ \\[ ] \\]} $name]]
    }
    set x [expr {([$port_box xCenter] + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0 / $dbu}]
    set y [expr {([$port_box yCenter] + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0 / $dbu}]
    odb::dbWire_destroy [$net getWire]
    insert_buffer -buffer_cell $port_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name port_eco_$index -net_name port_eco_$index
    puts "eco: [$bterm getName] gets a buffer ahead of [llength $pins] loads at ([format %.1f $x], [format %.1f $y])"
    incr index
  }
  route_changes $report_dir
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  time_extracted $out_dir $report_dir 5_3_eco_ports
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}

# Swap each clock gate whose enable misses for the LVT gate
# An enable meets the gate's own clock, which runs ahead of its registers by the depth of the
# tree below it. The LVT gate needs about 15 ps less setup at SS than the RVT gate that the
# wrapper names, and shares its footprint, so no cell moves and no wire changes.
set gate_swaps 0
foreach gate [get_cells -quiet -filter "ref_name == $eco_gate_master"] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  if {[get_property $enable slack_max] < 0.0} {
    replace_cell $gate $eco_gate_swap
    incr gate_swaps
  }
}
puts "eco: $gate_swaps clock gates swapped for $eco_gate_swap"

# Repair slew, setup and hold on the extracted wires
# The router's own repair takes over where a hook names it. Otherwise only the nets that the
# repairs change lose their wires and are routed again.
if {[info exists ::env(PNR_ECO_HOOK)]} {
  source $::env(PNR_ECO_HOOK)
} else {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
  route_changes $report_dir
}

# Repair hold with the capture mode's pins held
# With test_mode high the reset synchronizers pass rst_n and hresetn straight through and every
# clock gate is open, so capture times short paths that the functional constraints above do not.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_n hresetn}]
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
route_changes $report_dir
unset_case_analysis [get_ports {test_mode scan_en rst_n hresetn}]
mend_violations $report_dir
time_extracted $out_dir $report_dir 5_3_eco_repair

# Buffer the wires that still break a slew limit
# The repair leaves a few long two-pin wires in the crowded corners. Each gets one buffer halfway
# between its driver and the pin that sees the slow edge, and only its nets are routed again.
report_check_types -max_slew -violators > $report_dir/5_3_eco_slew.rpt
set handle [open $report_dir/5_3_eco_slew.rpt]
set slow_pins {}
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
    lappend slow_pins $name
  }
}
close $handle
puts "eco: [llength $slow_pins] pins over their slew limit"
if {[llength $slow_pins] > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  foreach name $slow_pins {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set load [sta::sta_to_db_pin $pin]
    set net [$load getNet]
    set load_box [$load getBBox]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver_box [$term getBBox]
      }
    }
    set x [expr {([$driver_box xCenter] + [$load_box xCenter]) / 2.0 / $dbu}]
    set y [expr {([$driver_box yCenter] + [$load_box yCenter]) / 2.0 / $dbu}]
    odb::dbWire_destroy [$net getWire]
    insert_buffer -buffer_cell $slew_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name slew_eco -net_name slew_eco
    puts "eco: $name gets a buffer at ([format %.1f $x], [format %.1f $y])"
  }
  route_changes $report_dir
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
mend_violations $report_dir
set port_fixes [ports_meeting_logic]
if {[llength $port_fixes] > 0} {
  error "eco: input ports meet logic with no buffer between: [lmap fix $port_fixes {[lindex $fix 0] getName}]"
}
set antennas [check_antennas -report_file $report_dir/5_3_antenna.rpt]
if {$antennas > 0} {
  error "eco: $antennas antenna violations"
}

# Save the repaired routes and time them
write_db $out_dir/5_3_eco.odb
puts "eco: saved [file tail $out_dir]/5_3_eco.odb"
time_extracted $out_dir $report_dir 5_3_eco
