# Final layout

source flow/util.tcl
source $::env(SETTINGS)
source flow/corners.tcl
source flow/checks.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the routes
read_db $out_dir/$::env(INPUT_STAGE).odb
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Fill the rows and join the supplies
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
require_supplies
check_placement -verbose
puts "final: rows filled"

# Take the notch's obstructions out of the final layout
# They kept every layer out of the notch while routing. The die's outline leaves the notch out
# already, and the rule check counts the output pins on the notch edges as touching them.
set obstructions [[ord::get_db_block] getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "final: [llength $obstructions] obstructions removed"

# Check the routes against the rules
drt::check_drc -output_file $report_dir/6_final_drc.rpt
puts "final: router check written to 6_final_drc.rpt"

# Save the final layout
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells $fill_cells $out_dir/6_final.v
puts "final: saved [file tail $out_dir]/6_final.odb"

# Count hold buffers and SLVT cells against the specification's budgets
set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
report_figure cell_area_um2 [format %.1f $cell_area]
report_figure hold_buffer_area_um2 [format %.1f $hold_area]
report_figure hold_buffer_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]
report_figure slvt_cells_pct [format %.2f [expr {100.0 * $slvt_cells / $cells}]]

# Extract the routed wires and time the flow's mode at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_final.spef
}
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
report_stage_timing $report_dir 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
report_clock_skew > $report_dir/6_final_skew.rpt
report_design_area > $report_dir/6_final_area.rpt
foreach report {wns tns whs ths slow fast area skew} {
  puts "final: [string trim [read [set handle [open $report_dir/6_final_$report.rpt]]]]"
  close $handle
}

# Time the functional mode
set ::env(SIGNOFF_MODE) func
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
require_constrained $report_dir/6_final_func_check_setup.rpt $asynchronous_inputs
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
