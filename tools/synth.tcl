# Synthesis with gatesyn

# Read the arguments
lassign $argv top out_dir sdc_file
set sources [lrange $argv 3 end]
if {$top eq "" || $out_dir eq "" || $sdc_file eq "" || ![llength $sources]} {
  puts stderr "usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC FILES.."
  exit 2
}
set report_dir $out_dir/synth
file mkdir $report_dir
puts "synth: $top from [llength $sources] files into $out_dir"

# Pin the thread count
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# Read the slow corner
# Flip-flops, latches and clock gates come from the RVT library alone, so that they share the
# Vt of the clock gates that the RTL instantiates. Logic mixes the three Vts.
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}

# Read the SRAMs last
# Their Liberty is in ns and pF, and the first library sets the units.
foreach ram {fakeram7_64x256 fakeram_256x128} {
  read_liberty $lib_dir/$ram.lib
}

# Read the wires of the process
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Bar cells
# DFFHQx4 and DFFLQx4 have no scan twin, and scan cells are swapped in after the floorplan.
# The fractional sizes are barred as in the kit's flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Read the RTL
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set blackboxes $::env(SYNTH_BLACKBOXES)
}
set rtl_options [list -top $top]
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

# Keep registers as written
# The sign-off comparison against the RTL pairs registers by name, so none may be merged,
# dropped as constant or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the constraints
# The SDC sources the port budget helper, whose folder the SDC reader must be allowed to see.
set sdc_helper /opt/signoff/sdc.tcl
if {[info exists ::env(SDC_HELPER)]} {
  set sdc_helper $::env(SDC_HELPER)
}
read_sdc -read_dir [file dirname $sdc_helper] $sdc_file

# Time the ports from the registers' clock
# Port budgets count from the mean clock arrival at the registers, so the clock tree's latency
# is not charged at the ports, as it would be by default.
set_layout_estimate -figures {latency 0}

# Synthesize
set effort medium
if {[info exists ::env(SYNTH_EFFORT)]} {
  set effort $::env(SYNTH_EFFORT)
}
puts "synth: effort $effort, $threads threads"
synthesize -effort $effort -stages $report_dir/stages

# Write the netlist and the constraints it was built with
write_netlist $out_dir/1_synth.v
file copy -force $sdc_file $out_dir/1_synth.sdc

# Report area and paths
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cell_usage.txt
report_estimate -path_count 20 > $report_dir/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $report_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

# Count cells by kind and Vt
set total 0
set buffers 0
set ties 0
set registers 0
set slvt 0
set area 0.0
set blocks 0
set macros 0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $blackboxes} {
    incr blocks
    continue
  }
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property [get_lib_cells */$master] is_buffer]} {
    incr buffers
  }
  if {[string match TIE* $master]} {
    incr ties
  }
  if {[string match DFF* $master] || [string match SDF* $master]} {
    incr registers
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set logic [expr {$total - $buffers - $ties}]
set slvt_share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set counts [open $report_dir/counts.txt w]
puts $counts "cells $total"
puts $counts "blocks $blocks"
puts $counts "macros $macros"
puts $counts "macro_area_um2 [format %.1f $macro_area]"
puts $counts "logic_cells $logic"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "registers $registers"
puts $counts "area_um2 [format %.1f $area]"
puts $counts "slvt_cells $slvt"
puts $counts "slvt_pct [format %.1f $slvt_share]"
puts $counts "worst_slack_ps [format %.1f [worst_slack -max]]"
puts $counts "total_negative_slack_ps [format %.1f [total_negative_slack -max]]"
close $counts
puts "synth: $total cells, $logic without buffers and ties, [format %.1f $area] um2 of cells,\
  SLVT [format %.1f $slvt_share]%, worst slack [format %.1f [worst_slack -max]] ps"
