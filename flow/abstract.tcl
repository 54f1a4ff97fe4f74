# Partition abstract

source flow/util.tcl
source $::env(SETTINGS)
source flow/platform.tcl
set out_dir $::env(OUT_DIR)
set view_dir $out_dir/views
file mkdir $view_dir

# Read the placed partition
read_db $out_dir/$::env(ABSTRACT_SOURCE).odb
source $platform_dir/setRC.tcl

# Write the layout view once, from the slow session
if {$lib_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "abstract: wrote $design.lef"
}

# Write this corner's timing view without input drivers
# A routed partition is timed through its tree on extracted wires.
set ::env(TIMING_VIEWS) 1
if {[string match 6_* $::env(ABSTRACT_SOURCE)]} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$lib_corner $view_dir/${design}_$lib_corner.lib
puts "abstract: wrote ${design}_$lib_corner.lib"
