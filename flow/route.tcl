# Detailed routing

source flow/util.tcl
source $::env(SETTINGS)
source flow/corners.tcl
source flow/reroute.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the global routes
read_db $out_dir/5_1_grt.odb
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check antennas on the global routes
# The kit's LEF has no antenna rules and no diode cell, so a count above zero stops the stage.
set antennas [check_antennas -report_file $report_dir/5_2_antenna_grt.rpt]
if {$antennas > 0} {
  error "route: $antennas antenna violations on the global routes"
}
puts "route: no antenna violations on the global routes"

# Route the nets on the tracks
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_iterations
puts "route: detailed route done"

# Reroute the nets of any short left between two signal nets
# The router's last passes spend themselves on markers that no wire can mend (ports against
# the die's notch), and a short between two nets can survive them; extraction then refuses
# the layout. Their wires are removed and routed again on their own.
reroute_shorts $report_dir/5_2_route_drc.rpt 2 route

# Check antennas on the routed nets
set antennas [check_antennas -report_file $report_dir/5_2_antenna.rpt]
puts "route: $antennas antenna violations"

# Save the routes
write_db $out_dir/5_2_route.odb
puts "route: saved [file tail $out_dir]/5_2_route.odb"
