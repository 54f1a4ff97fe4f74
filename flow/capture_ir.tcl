# Capture IR drop

source flow/util.tcl
source $::env(SETTINGS)
set ::env(LIB_CORNER) SS
source flow/platform.tcl
source flow/checks.tcl
set ir_dir $::env(IR_DIR)
set feed $::env(FEED)
if {$feed ni {pins bumps}} {
  error "capture_ir: FEED must be pins or bumps, not $feed"
}
file mkdir $ir_dir

# Read the layout
set layout $::env(LAYOUT)
if {![file isfile $layout]} {
  error "capture_ir: no layout at $layout"
}
read_db $layout
set layout_sum [lindex [exec sha256sum $layout] 0]
puts "capture_ir: read $layout"
source $platform_dir/setRC.tcl

# Give M8 and M9 the extraction rules' resistance
# The platform's layer values stop at M7 and would leave the top's bump layers without any
# resistance. These are the rules' figures at minimum width in kOhm/um, or 0.34 and 0.36 ohm/sq.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3

# Join the supply pins
# Lockup latches stitched in after placement have open supply pins in the placed layout,
# and the grid solver would leave out their current.
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
require_supplies
puts "capture_ir: joined $open_pins open supply pins"

# Load the capture mode
set ::env(SIGNOFF_MODE) capture
read_constraints $::env(SDC)

# Load the wires
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "capture_ir: wires from $parasitics"

# Hold the test inputs
# The power analysis does not follow case analysis, so each held input gets its value as a duty.
set_power_activity -input -activity 0.5 -duty 0.5
set held {}
foreach port [all_inputs] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    set_power_activity -input_ports $port -activity 0 -duty $value
    lappend held "[get_name $port]=$value"
  }
}
if {[lsearch $held test_mode=1] < 0} {
  error "capture_ir: test_mode is not held at 1 in capture"
}
puts "capture_ir: held inputs $held"

# Toggle every register output
# Every register counts at the core clock's rate, hclk and tck ones too, which overstates those
# few. Combinational nets take what the timer propagates through each cell's function.
set register_outputs [all_registers -output_pins]
set_power_activity -pins $register_outputs -activity 0.5 -duty 0.5 -clock clk
puts "capture_ir: [llength $register_outputs] register outputs at 0.5 toggles a cycle"

# Open every clock gate
# A gate output would otherwise be priced at its enable's probability.
set gates 0
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
  set clock [get_property [get_pins -of_objects $gate -filter "direction == input && is_clock"] clocks]
  if {[llength $clock] != 1} {
    error "capture_ir: clock gate [get_full_name $gate] is reached by [llength $clock] clocks"
  }
  set_power_activity -pins [get_pins -of_objects $gate -filter "direction == output"] \
    -activity 2 -duty 0.5 -clock [get_name $clock]
  incr gates
}
puts "capture_ir: $gates clock gates open"

# Report the propagated activity of the logic outside the clock tree
set outputs 0
set density 0.0
foreach inst [get_cells *] {
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {[llength $cell] == 0 || [get_property $cell is_sequential] || [get_property $cell is_macro]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      continue
    }
    set density [expr {$density + [lindex [get_property $pin activity] 0]}]
    incr outputs
  }
}
set clk_period [expr {[get_property [get_clocks clk] period] * 1e-12}]
set logic_activity [expr {$density / $outputs * $clk_period}]
puts [format "capture_ir: %d combinational outputs at %.3f toggles a cycle on average" $outputs $logic_activity]

# Price the macros
# The SRAM figures are the specification's estimates, and a bank's is its own capture run.
set macro_mw {fakeram7_64x256 2.5 fakeram_256x128 2.0}
if {[info exists ::env(BANK_IR)] && $::env(BANK_IR) ne ""} {
  set handle [open $::env(BANK_IR)]
  set bank_result [read $handle]
  close $handle
  if {![regexp {"capture_power_mw": ([0-9.eE+-]+)} $bank_result -> bank_mw]} {
    error "capture_ir: no capture power in $::env(BANK_IR)"
  }
  dict set macro_mw vcache_bank $bank_mw
  puts "capture_ir: bank capture power $bank_mw mW from $::env(BANK_IR)"
}
set macros [lmap inst [macro_insts] {$inst getName}]
set macro_total 0.0
foreach name $macros {
  set master [[$block findInst $name] getMaster]
  if {![dict exists $macro_mw [$master getName]]} {
    error "capture_ir: no capture power for $name ([$master getName])"
  }
  set mw [dict get $macro_mw [$master getName]]
  set_pdnsim_inst_power -inst $name -power [expr {$mw * 1e-3}]
  set macro_total [expr {$macro_total + $mw}]
}

# Compute the capture power
# The cells' share is the timer's total without the macros' Liberty power.
sta::redirect_string_begin
report_power -digits 6 -format json
set design_report [sta::redirect_string_end]
if {![regexp {"Total": \{[^\}]*"total": ([0-9.eE+-]+)} $design_report -> design_w]} {
  error "capture_ir: no total in the power report"
}
foreach group {Sequential Combinational Clock Macro} {
  if {![regexp "\"$group\": \\{\[^\\}\]*\"total\": (\[0-9.eE+-\]+)" $design_report -> group_w]} {
    error "capture_ir: no $group group in the power report"
  }
  puts [format "capture_ir: %s %.2f mW" [string tolower $group] [expr {$group_w * 1e3}]]
}
set liberty_macro_w 0.0
if {[llength $macros] > 0} {
  sta::redirect_string_begin
  report_power -instances [get_cells $macros] -digits 6 -format json
  set macro_report [sta::redirect_string_end]
  set rows [regexp -all -inline {"total": ([0-9.eE+-]+)} $macro_report]
  if {[llength $rows] != 2 * [llength $macros]} {
    error "capture_ir: the power report lists [expr {[llength $rows] / 2}] of [llength $macros] macros"
  }
  foreach {match value} $rows {
    set liberty_macro_w [expr {$liberty_macro_w + $value}]
  }
}
set cell_mw [expr {($design_w - $liberty_macro_w) * 1e3}]
set power_mw [expr {$cell_mw + $macro_total}]
report_figure capture_cell_power_mw [format %.2f $cell_mw]
report_figure capture_macro_power_mw [format %.2f $macro_total]
report_figure capture_power_mw [format %.2f $power_mw]

# Read the supply from the slow corner's cells
# The SRAM views carry a nominal voltage of their own, which the grid solver must not take.
set handle [open [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${lib_corner}_nldm_*.lib]]
set liberty [read $handle]
close $handle
if {![regexp {nom_voltage : ([0-9.]+);} $liberty -> supply]} {
  error "capture_ir: no nom_voltage in the $lib_corner cells"
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
puts "capture_ir: supply $supply V at $lib_corner"

# Place the bumps
# Each rail has a bump every 50 um over the whole outline, VDD at (25 + 50i, 12.5 + 50j) and VSS
# at (50 + 50i, 37.5 + 50j). Every bump must land on an M9 strap of its own net. A bump feeds a
# square of its strap's width, which leaves out the spread of the real pad and errs high.
proc inside_outline {points x y} {
  set inside 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + ($y - $y0) * ($x1 - $x0) / double($y1 - $y0)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

set dbu [$block getDbUnitsPerMicron]
set bump_pitch 50.0
set bump_origins [dict create VDD {25.0 12.5} VSS {50.0 37.5}]
set sources {}
if {$feed eq "bumps"} {
  set points [[$block getDieAreaPolygon] getPoints]
  set die [$block getDieArea]
  foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
          lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    set vsrc $ir_dir/$net.vsrc
    set handle [open $vsrc w]
    set bumps 0
    set missed {}
    lassign [dict get $bump_origins $net] origin_x origin_y
    for {set x $origin_x} {$x * $dbu < [$die xMax]} {set x [expr {$x + $bump_pitch}]} {
      for {set y $origin_y} {$y * $dbu < [$die yMax]} {set y [expr {$y + $bump_pitch}]} {
        set bx [expr {round($x * $dbu)}]
        set by [expr {round($y * $dbu)}]
        if {![inside_outline $points $bx $by]} {
          continue
        }
        set size 0
        foreach strap $straps {
          lassign $strap lx ly ux uy
          if {$bx >= $lx && $bx <= $ux && $by >= $ly && $by <= $uy} {
            set size [expr {min($ux - $lx, $uy - $ly) / double($dbu)}]
            break
          }
        }
        if {$size == 0} {
          lappend missed "($x, $y)"
          continue
        }
        set volts [expr {$net eq "VDD" ? $supply : 0.0}]
        puts $handle "$x, $y, $size, $volts"
        incr bumps
      }
    }
    close $handle
    if {[llength $missed] > 0} {
      error "capture_ir: [llength $missed] $net bumps are off its M9 straps: [join $missed {, }]"
    }
    if {$bumps == 0} {
      error "capture_ir: no $net bumps on the outline"
    }
    dict set sources $net "$bumps bumps on M9"
    puts "capture_ir: $net fed from $bumps bumps, written to $vsrc"
  }
} else {
  # Feed the partition at its own supply pins
  foreach net {VDD VSS} {
    set pins 0
    set layers {}
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          incr pins
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    if {$pins == 0} {
      error "capture_ir: $net has no supply pins to feed it"
    }
    dict set sources $net "$pins pins on [join [lsort -unique $layers] /]"
    puts "capture_ir: $net fed at [dict get $sources $net]"
  }
}

# Solve each rail
set drops {}
foreach net {VDD VSS} {
  set options [list -net $net -error_file $ir_dir/${net}_grid.rpt -voltage_file $ir_dir/${net}_voltage.csv]
  if {$feed eq "bumps"} {
    lappend options -vsrc $ir_dir/$net.vsrc
  }
  sta::redirect_string_begin
  set failed [catch {analyze_power_grid {*}$options} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set handle [open $ir_dir/$net.rpt w]
  puts -nonewline $handle $text
  close $handle
  if {$failed} {
    error "capture_ir: $net could not be solved: $message"
  }
  if {[regexp {\[WARNING PSM-[0-9]+\][^\n]*} $text warning]} {
    error "capture_ir: $net solution is incomplete: $warning"
  }
  if {![regexp {Worstcase IR drop: ([0-9.eE+-]+) V} $text -> drop_v]
      || ![regexp {Total power\s*: ([0-9.eE+-]+) W} $text -> solved_w]} {
    error "capture_ir: no worst drop or power in the $net report"
  }

  # Check that the solver drew the capture power
  if {abs($solved_w * 1e3 - $power_mw) > 0.01 * $power_mw} {
    error [format "capture_ir: %s drew %.2f mW, not the capture power of %.2f mW" $net [expr {$solved_w * 1e3}] $power_mw]
  }
  set drop_pct [expr {100.0 * $drop_v / $supply}]
  dict set drops $net [list [expr {$drop_v * 1e3}] $drop_pct]
  report_figure capture_ir_${net}_pct [format %.3f $drop_pct]
  puts [format "capture_ir: %s worst drop %.2f mV, %.3f%% of %.2f V" $net [expr {$drop_v * 1e3}] $drop_pct $supply]
}

# Write the results
set handle [open $ir_dir/capture_ir.json w]
puts $handle "\{"
puts $handle "  \"design\": [json_string $design],"
puts $handle "  \"layout\": [json_string $layout],"
puts $handle "  \"layout_sha256\": [json_string $layout_sum],"
puts $handle "  \"parasitics\": [json_string $parasitics],"
puts $handle "  \"estimate\": [expr {$parasitics eq "placement estimate" ? "true" : "false"}],"
puts $handle "  \"corner\": [json_string $lib_corner],"
puts $handle "  \"supply_v\": $supply,"
puts $handle "  \"logic_activity\": [format %.4f $logic_activity],"
puts $handle "  \"cell_power_mw\": [format %.4f $cell_mw],"
puts $handle "  \"macro_power_mw\": [format %.4f $macro_total],"
puts $handle "  \"capture_power_mw\": [format %.4f $power_mw],"
puts $handle "  \"drop\": \{"
set rows {}
foreach net {VDD VSS} {
  lassign [dict get $drops $net] drop_mv drop_pct
  lappend rows [format "    \"%s\": {\"mv\": %.4f, \"pct\": %.4f, \"fed\": %s}" $net $drop_mv $drop_pct \
    [json_string [dict get $sources $net]]]
}
puts $handle [join $rows ",\n"]
puts $handle "  \}"
puts $handle "\}"
close $handle
puts "capture_ir: wrote $ir_dir/capture_ir.json"
