# Hand-off netlists and abstract

source flow/util.tcl
source $::env(SETTINGS)
source flow/platform.tcl
set out_dir $::env(OUT_DIR)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_db $out_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the routed netlist without and with the physical cells
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v
puts "handoff: wrote $design.v without [llength $physical_masters] fill, tap and decap masters, and ${design}_physical.v"

# Stop here for a level whose abstract comes from its views
if {![info exists ::env(BUMPS)]} {
  exit
}

# Find the notch as the corner of the box that the die leaves out
set points [[$block getDieAreaPolygon] getPoints]
set die [$block getDieArea]
set low_x [$die xMin]
set low_y [$die yMin]
set high_x [$die xMax]
set high_y [$die yMax]
set inner {}
foreach point $points {
  lassign $point x y
  if {$x > $low_x && $x < $high_x && $y > $low_y && $y < $high_y} {
    lappend inner $point
  }
}
if {[llength $points] != 6 || [llength $inner] != 1} {
  error "handoff: the die is no L ([llength $points] corners), so it has no single notch"
}
lassign [lindex $inner 0] corner_x corner_y
set outer {}
foreach point [list [list $low_x $low_y] [list $low_x $high_y] [list $high_x $low_y] [list $high_x $high_y]] {
  if {$point ni $points} {
    set outer $point
  }
}
lassign $outer outer_x outer_y
set notch [list [expr {min($corner_x, $outer_x)}] [expr {min($corner_y, $outer_y)}] \
  [expr {max($corner_x, $outer_x)}] [expr {max($corner_y, $outer_y)}]]
puts "handoff: notch [lmap value $notch {format %.3f [expr {double($value) / $dbu}]}] um"

# Read the bumps, net by net
set handle [open $::env(BUMPS)]
set bumps {}
foreach line [split [read $handle] \n] {
  if {[regexp {^sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net body]} {
    foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)",\s*([-\d.]+),\s*([-\d.]+)\s*\]} $body] {
      dict lappend bumps $net [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
  }
}
close $handle
if {![dict size $bumps]} {
  error "handoff: no bumps in $::env(BUMPS)"
}

# Replace each supply pin by a square on the M8 and M9 straps under each of its bumps
# The strap under a bump gives the square its width, so the pin never leaves the metal.
foreach net [dict keys $bumps] {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set bterm [$block findBTerm $net]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach bump [dict get $bumps $net] {
    lassign $bump x y
    foreach layer {M8 M9} {
      set found 0
      foreach strap $straps {
        lassign $strap strap_layer strap_lx strap_ly strap_ux strap_uy
        if {$strap_layer ne $layer || $x < $strap_lx || $x > $strap_ux || $y < $strap_ly || $y > $strap_uy} {
          continue
        }
        if {$layer eq "M9"} {
          set half [expr {($strap_ux - $strap_lx) / 2}]
          odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $strap_lx [expr {$y - $half}] $strap_ux [expr {$y + $half}]
        } else {
          set half [expr {($strap_uy - $strap_ly) / 2}]
          odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x - $half}] $strap_ly [expr {$x + $half}] $strap_uy
        }
        set found 1
        break
      }
      if {!$found} {
        error "handoff: no $net strap on $layer under the bump at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
      }
    }
  }
  $bpin setPlacementStatus FIRM
  puts "handoff: $net pins on M8 and M9 at [llength [dict get $bumps $net]] bumps"
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

# Add the notch to the obstructions of the layers that the abstract leaves open
# The writer blocks the die's whole box on each layer that holds shapes, the notch included,
# and leaves the cut layers open.
set handle [open $handoff_dir/$design.lef]
set lef [read $handle]
close $handle
set obstruction_start [string first "\n  OBS\n" $lef]
set obstruction_end [string first "\n  END\nEND $design" $lef]
if {$obstruction_start < 0 || $obstruction_end < $obstruction_start} {
  error "handoff: no obstructions in $design.lef"
}
set obstructed [regexp -all -inline {LAYER (\S+) ;} [string range $lef $obstruction_start $obstruction_end]]
set notch_rect [join [lmap value $notch {format %.3f [expr {double($value) / $dbu}]}]]
set added {}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] in {ROUTING CUT} && "LAYER $name ;" ni $obstructed} {
    append added "\n    LAYER $name ;\n     RECT  $notch_rect ;"
  }
}
set lef [string replace $lef $obstruction_end $obstruction_end "$added\n"]
set handle [open $handoff_dir/$design.lef w]
puts -nonewline $handle $lef
close $handle
puts "handoff: wrote $design.lef, notch added on [regexp -all {LAYER} $added] open layers"
