# Clock tree

source flow/util.tcl
source $::env(SETTINGS)
source flow/corners.tcl
source flow/checks.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the placement and the flow's own constraints
# scan_en and test_mode stay free in the flow's mode, so that shift paths get hold repair.
read_db $out_dir/3_place.odb
unset -nocomplain ::env(SIGNOFF_MODE)
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Buffer the ports
# Several inputs meet a reset gate right at the port, and a scan output shares its flop with
# logic, while every port must meet a cell of its own. Later repairs leave these buffers in place.
buffer_ports
detailed_placement

# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own that runs well ahead of
# the flops, so they are hung on a leaf of the register tree once it is built.
set sram_clock_pins {}
foreach inst [macro_insts] {
  if {![string match $sram_masters [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  lappend sram_clock_pins $pin [[$pin getNet] getName]
  $pin disconnect
}

# Give the named clock gates another master of the same footprint, ahead of the split, so that
# their copies take it too
set block [ord::get_db_block]
if {[info exists fast_gate_cells]} {
  set index 0
  set master [[ord::get_db] findMaster $fast_gate_master]
  if {$master eq "NULL"} {
    error "cts: no master $fast_gate_master"
  }
  foreach cell [get_cells $fast_gate_cells] {
    [$block findInst [get_full_name $cell]] swapMaster $master
    incr index
  }
  if {$index == 0} {
    error "cts: no cell matches $fast_gate_cells"
  }
  puts "cts: $index clock gates given $fast_gate_master"
}

# Split the clock gates that drive many registers into copies, each over a group of them by place
# A gate sits above its own tree, so its enable meets an early clock. Above 456 registers that tree
# was six levels deep, 246 ps, and the output stage's enable from tri_out_ready missed by 28 ps
# (run T14c). Lockup latches, which must not be touched, stay on the first gate.
if {[info exists cts_gate_sinks]} {
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![[$iterm getInst] isDoNotTouch]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
        lappend xs $x
        lappend ys $y
      }
    }
    set count [llength $sinks]
    if {$count <= $cts_gate_split_above} {
      continue
    }

    # Cut the registers along the longer side of their spread
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set parts [expr {($count + $cts_gate_sinks - 1) / $cts_gate_sinks}]
    for {set part 1} {$part < $parts} {incr part} {
      set group [lrange $sinks [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$part"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$part"]
      [$copy findITerm GCLK] connect $copy_net
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink x y iterm
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  global_connect
  detailed_placement
  puts "cts: $copies clock gate copies added"
}

# Build the whole tree in one threshold voltage
# Sized from the whole library, the gated trees came out in LVT and the rest in RVT. The two
# scale apart between corners, so in run T13h gated port registers ran 96 ps ahead of the others
# at SS and 59 ps behind them at FF, and hold repair padded their inputs.
if {[info exists cts_dont_use]} {
  set_dont_use $cts_dont_use
}

if {$cts_gated_first} {
  # Build the trees behind the clock gates first
  # Built in one pass, a gate landed high in the tree with several levels of padding below
  # it, and its enable lost up to 450 ps to the early gate clock. Built from the gates up,
  # each gate sits just above its own registers.
  set gated_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  clock_tree_synthesis -clk_nets $gated_nets -buf_list $cts_buffers -max_skew $cts_max_skew
  puts "cts: [llength $gated_nets] gated trees built"
  set root_nets [lmap clock [all_clocks] {get_full_name [get_nets -of_objects [get_property $clock sources]]}]
  clock_tree_synthesis -clk_nets $root_nets -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew
} else {
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew
}
puts "cts: tree built"
if {[info exists cts_dont_use]} {
  unset_dont_use $cts_dont_use
  set_dont_use $dont_use
}

# Find the nets of the ungated tree that drive registers, from a given net down
proc register_leaf_nets {net} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name] || [string match DFF* $name]} {
      set drives_register 1
    } elseif {[string match BUF* $name]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[register_leaf_nets $output]
      }
    }
  }
  if {$drives_register} {
    lappend leaves $net
  }
  return $leaves
}

# Hang each SRAM on a leaf of its own beside the nearest register leaf
# A copy of that leaf's buffer drives the SRAM alone, so that the SRAM's load and wire
# leave the slew at the leaf's flops as the tree built it.
set index 0
foreach {pin net_name} $sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf [register_leaf_nets [$block findNet $net_name]] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of $net_name for [[$pin getInst] getName]"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$leaf_buffer getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$pin getInst] getName] hung on [$buffer getName], beside [$leaf_buffer getName]"
  incr index
}

# Hang a cell's clock pin on a new buffer, placed at the cell, that a given clock net feeds
proc hang_clock_pin {pin net master name} {
  set block [ord::get_db_block]
  set inst [$pin getInst]
  set buffer [odb::dbInst_create $block [[$block getDb] findMaster $master] clkbuf_$name]
  set buffer_net [odb::dbNet_create $block clknet_$name]
  $buffer_net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] clocked from [$net getName] through [$buffer getName]"
}

# Clock the named registers from a net a few levels up their branch of the tree
if {[info exists early_clock_registers]} {
  set index 0
  foreach cell [get_cells $early_clock_registers] {
    set pin [[$block findInst [get_full_name $cell]] findITerm $early_clock_pin]
    set net [$pin getNet]
    for {set level 0} {$level < $early_clock_levels} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "cts: [get_full_name $cell] has no buffer $early_clock_levels levels up its clock"
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    hang_clock_pin $pin $net $early_clock_buffer early_$index
    incr index
  }
  if {$index == 0} {
    error "cts: no register matches $early_clock_registers"
  }
}

# Put a buffer ahead of the clock pins of the named cells, to clock them later
if {[info exists late_clock_cells]} {
  set index 0
  foreach cell [get_cells $late_clock_cells] {
    set pin [[$block findInst [get_full_name $cell]] findITerm $late_clock_pin]
    hang_clock_pin $pin [$pin getNet] $late_clock_buffer late_$index
    incr index
  }
  if {$index == 0} {
    error "cts: no cell matches $late_clock_cells"
  }
}

global_connect
detailed_placement

# Read the constraints again, with the port budgets against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold with a margin at both corners
repair_timing -setup -setup_margin $setup_margin
set area_before_hold [rsz::design_area]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
puts "cts: hold repair added [format %.1f [expr {([rsz::design_area] - $area_before_hold) * 1e12}]] um2\
  of [format %.1f [expr {[rsz::design_area] * 1e12}]] um2"

# Legalize
detailed_placement
check_placement -verbose
puts "cts: detailed placement done"

# Report timing, tree and area
estimate_parasitics -placement
report_stage_timing $report_dir 4_cts
report_clock_skew > $report_dir/4_cts_skew.rpt
report_design_area > $report_dir/4_cts_area.rpt
foreach report {wns tns whs ths slow fast area skew} {
  puts "cts: [string trim [read [set handle [open $report_dir/4_cts_$report.rpt]]]]"
  close $handle
}

# Save the tree
write_db $out_dir/4_cts.odb
puts "cts: saved [file tail $out_dir]/4_cts.odb"

# Time the functional mode
set ::env(SIGNOFF_MODE) func
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
require_constrained $report_dir/4_cts_func_check_setup.rpt $asynchronous_inputs
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
