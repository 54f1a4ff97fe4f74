# Top floorplan

source flow/util.tcl
source flow/vcache.tcl
source flow/platform.tcl
set out_dir $::env(OUT_DIR)

# Read the netlist
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
puts "floorplan: [llength [$block getInsts]] instances linked"

# Find the banks
set banks [macro_insts]
set bank_master [[lindex $banks 0] getMaster]
puts "floorplan: [llength $banks] [$bank_master getName] instances"

# Write the measurements and the floorplan settings
set ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  json_string [$bterm getName]
}]
set groups [lmap {name pattern} $pin_groups {format {[%s, %s]} [json_string $name] [json_string $pattern]}]
set design_json $out_dir/floorplan_design.json
set handle [open $design_json w]
puts $handle "{"
puts $handle [format {"bank": {"width": %.3f, "height": %.3f},} \
  [expr {[$bank_master getWidth] / 1000.0}] [expr {[$bank_master getHeight] / 1000.0}]]
puts $handle "\"banks\": \[[join [lmap inst $banks {json_string [$inst getName]}] {, }]\],"
set far_banks {}
foreach inst $banks {
  regexp {\d+} [$inst getName] number
  if {[llength [get_cells -quiet [format $transport_pattern $number]]] > 0} {
    lappend far_banks $number
  }
}
puts $handle "\"far_banks\": \[[join $far_banks {, }]\],"
set entries {}
foreach {name pattern} $entry_units {
  if {[llength [get_cells -quiet $pattern]] > 0} {
    lappend entries [json_string $name]
  }
}
puts $handle "\"entries\": \[[join $entries {, }]\],"
set tracks {}
foreach {layer offset pitch} {M3 0.009 0.036 M4 0.012 0.048 M5 0.012 0.048 M6 0.016 0.064} {
  lappend tracks [format {%s: {"offset": %s, "pitch": %s}} [json_string $layer] $offset $pitch]
}
puts $handle "\"tracks\": {[join $tracks {, }]},"
puts $handle "\"ports\": \[[join $ports {, }]\],"
puts $handle "\"settings\": {"
puts $handle [format {"channel": %s, "edge_margin": %s, "core_margin": %s, "block_grid": [%s], "hub_width": %s,} \
  $channel $edge_margin $core_margin [join $block_grid {, }] $hub_width]
puts $handle [format {"south_row": [%s], "north_row": [%s], "mirrored_banks": [%s], "south_margin": %s,} \
  [join [lmap key $south_row {json_string $key}] {, }] [join [lmap key $north_row {json_string $key}] {, }] \
  [join [lmap key $mirrored_banks {json_string $key}] {, }] $south_margin]
puts $handle [format {"spine_west": %s, "spine_east": %s, "port_region_width": %s, "corner_relief_reach": %s,} \
  $spine_west $spine_east $port_region_width $corner_relief_reach]
puts $handle [format {"pin_layers": {"horizontal": %s, "vertical": %s},} \
  [json_string [dict get $pin_layers horizontal]] [json_string [dict get $pin_layers vertical]]]
puts $handle [format {"west_pins": %s, "notch_horizontal_pins": %s, "notch_vertical_pins": %s,} \
  [json_string $west_pins] [json_string $notch_horizontal_pins] [json_string $notch_vertical_pins]]
puts $handle [format {"notch_vertical_span": %s, "notch_horizontal_span": %s, "pin_groups": [%s], "pin_group_gap": %s,} \
  $notch_vertical_span $notch_horizontal_span [join $groups {, }] $pin_group_gap]
puts $handle [format {"pin_corner_clearance": %s, "pin_min_tracks": %s, "notch_pin_tracks": %s, "pin_depth": %s,} \
  $pin_corner_clearance $pin_min_tracks $notch_pin_tracks $pin_depth]
puts $handle [format {"transport_strip_height": %s,} $transport_strip_height]
puts $handle [format {"write_box_width": %s, "transport_order": [%s]} $write_box_width \
  [join [lmap key $transport_order {json_string $key}] {, }]]
puts $handle "}}"
close $handle

# Plan outline, banks and pins
set plan $out_dir/floorplan_plan.tcl
puts [exec $::env(PYTHON) flow/floorplan_top.py $design_json $plan]
source $plan

# Make the L-shaped die and rows
initialize_floorplan -die_area $die_outline -core_area $core_outline -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Swap in scan flops
source flow/scan_swap.tcl

# Place the banks
foreach {name x y orient} $bank_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep every layer out of the notch, which belongs to the binner
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $notch_box {expr {round($value * $dbu)}}] notch_lx notch_ly notch_ux notch_uy
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_lx $notch_ly $notch_ux $notch_uy
  }
}

# Keep rows only in the hub and the spine, where the top's cells go
puts "floorplan: [cut_rows_in_boxes $free_boxes] rows cut outside the hub and the spine"

# Leave most of the spine to its wires
foreach box $spine_boxes {
  create_blockage -region $box -max_density $spine_density
}

# Thin the cells where the east spine's wires turn down into the hub
if {[llength $relief_box] == 4} {
  create_blockage -region $relief_box -max_density $corner_relief_density
}

# Keep a unit's registers, and the logic that feeds only them, to a box
# The placer keeps every other cell out of a region, so the unit's own logic joins it too.
proc keep_to_box {patterns name box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  foreach cell [get_cells -quiet $patterns] {
    dict set members [sta::sta_to_db_inst $cell] 1
  }
  set work [dict keys $members]
  while {[llength $work] > 0} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        set master [$driver getMaster]
        if {![$source isOutputSignal] || [dict exists $members $driver] || [$master isSequential] || [$master isBlock]} {
          continue
        }
        set only 1
        foreach output [$driver getITerms] {
          set output_net [$output getNet]
          if {![$output isOutputSignal] || $output_net eq "NULL"} {
            continue
          }
          if {[llength [$output_net getBTerms]] > 0} {
            set only 0
          }
          foreach load [$output_net getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
              set only 0
            }
          }
        }
        if {$only} {
          dict set members $driver 1
          lappend work $driver
        }
      }
    }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] region_lx region_ly region_ux region_uy
  odb::dbBox_create $region $region_lx $region_ly $region_ux $region_uy
  set group [odb::dbGroup_create $region $name]
  dict for {member _} $members {
    $group addInst $member
  }
  puts "floorplan: [dict size $members] cells of $patterns kept to the $name region ([join $box {, }])"
}

# Keep units to their places once the netlist has what they need there
foreach {patterns box_name needs} $unit_regions {
  if {[llength [get_cells -quiet $patterns]] == 0 || [llength [get_cells -quiet $needs]] == 0} {
    puts "floorplan: no region for $patterns"
    continue
  }
  keep_to_box $patterns $box_name [set ${box_name}_box]
}

# Hold the transport registers along the hub's top edge
foreach {key box} $transport_boxes {
  if {[dict exists $entry_units $key]} {
    keep_to_box [dict get $entry_units $key] transport_$key $box
  } else {
    keep_to_box [format $transport_pattern $key] transport_$key $box
  }
}

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $bank_row_halo 0] -halo_width_y [lindex $bank_row_halo 1] -row_min_width $row_min_width

# Build the power grid
source $pdn_script

# Place the pins on their tracks at the die edge
# The pin placer takes the die's bounding box for its edges, so a pin on a notch edge is given
# its exact centre and size, half a pin length inside the die, and is not moved to an edge.
suppress_message PPL 70
set notch_pin_size [dict create \
  [dict get $pin_layers horizontal] [list $pin_depth $pin_width] \
  [dict get $pin_layers vertical] [list $pin_width $pin_depth]]
foreach {name layer x y edge} $pin_places {
  if {$edge eq "notch"} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [dict get $notch_pin_size $layer]
  } else {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

# Check supplies and macros
source flow/checks.tcl
require_supplies
require_legal_macros {R0 MY MX}

# Report and save
report_design_area
write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
puts "floorplan: saved [file tail $out_dir]/2_floorplan.odb"
