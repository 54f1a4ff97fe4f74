# Flat timing of the top and its banks

source flow/util.tcl
source flow/checks.tcl
source $::env(SETTINGS)
set out_dir $::env(OUT_DIR)
set corner $::env(LIB_CORNER)
set report_dir $out_dir/reports
file mkdir $report_dir
file delete $out_dir/flat_$corner.json

# Read one corner's cells and the memories
# The SRAMs have a typical view only, so both corners take it under the bank's SRAM derates.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[0-2\]*.lib*] {
      read_liberty $lib
    }
  }
}
foreach ram {fakeram7_64x256 fakeram_256x128} {
  read_liberty $lib_dir/$ram.lib
}
puts "flat: read the $corner cells"

# Stop on a parasitics file that belongs to another design or is older than its netlist
proc require_spef {spef netlist design} {
  if {![file readable $spef]} {
    error "flat: $spef can't be read"
  }
  set handle [open $spef]
  set head [read $handle 2000]
  close $handle
  if {![regexp -line {^\*DESIGN "([^"]*)"} $head -> named] || $named ne $design} {
    error "flat: $spef does not describe $design"
  }
  if {[file mtime $spef] < [file mtime $netlist]} {
    error "flat: $spef is older than $netlist"
  }
}

# Check the inputs before the long reads
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set bank_netlist $::env(BANK_NETLIST)
set bank_spef $::env(BANK_SPEF)
foreach netlist [list $top_netlist $bank_netlist] {
  if {![file readable $netlist]} {
    error "flat: $netlist can't be read"
  }
}
if {$top_spef ne "none"} {
  require_spef $top_spef $top_netlist $design
}

# Read both levels' netlists
# The bank is linked from its routed netlist as a module, so its own tree and wires are timed.
read_verilog $bank_netlist
read_verilog $top_netlist

# Run a command and return its messages, printed as well
proc run_captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "flat: $command failed: $message"
  }
  return $text
}

# Link the flat design and annotate every level's wires
# Linking again drops a mode's constraints, and the parasitics with them, so each mode
# starts here.
proc link_flat {tag} {
  global design tap_master top_spef bank_spef report_dir
  link_design $design

  # Stop on a cell that has neither a netlist nor a timing view
  # Tap cells have a layout view only.
  set boxes [dict create]
  foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"
        && $master ne $tap_master} {
      dict incr boxes $master
    }
  }
  if {[dict size $boxes] > 0} {
    error "flat: cells without a netlist or a timing view: $boxes"
  }

  # Find the bank instances, which must be modules rather than boxes
  set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == vcache_bank" *] {get_full_name $cell}]]
  if {[llength $banks] == 0} {
    error "flat: no instance of vcache_bank in $design"
  }
  foreach bank $banks {
    if {![get_property [get_cells $bank] is_hierarchical]} {
      error "flat: $bank is not linked to the bank netlist"
    }
  }

  # Read the top's wires and each bank's own
  # A bank's parasitics are read once for each instance, under its path.
  if {$top_spef ne "none"} {
    set text [run_captured [list read_spef $top_spef]]
    if {[regexp {\[(WARNING|ERROR)} $text]} {
      error "flat: $top_spef was not read cleanly"
    }
  }
  if {[info exists ::env(BANK_SPEFS)]} {
    set bank_files $::env(BANK_SPEFS)
  } else {
    set bank_files {}
    foreach bank $banks {
      lappend bank_files $bank $bank_spef
    }
  }
  foreach {bank file} $bank_files {
    require_spef $file $::env(BANK_NETLIST) vcache_bank
    set text [run_captured [list read_spef -path $bank $file]]
    if {[regexp {\[(WARNING|ERROR)} $text]} {
      error "flat: $file was not read cleanly for $bank"
    }
  }

  # Count the drivers left without parasitics, by level
  # A tie cell's net carries a constant and a driver that reaches no other pin carries nothing,
  # so both are passed over.
  report_parasitic_annotation -report_unannotated > $report_dir/${tag}_annotation.rpt
  set handle [open $report_dir/${tag}_annotation.rpt]
  set lines [split [read $handle] \n]
  close $handle
  set kind ""
  set counts [dict create]
  foreach level [concat top $banks] {
    dict set counts $level,none 0
    dict set counts $level,partial 0
  }
  set listed 0
  foreach line $lines {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
      set kind [expr {$partial eq "" ? "none" : "partial"}]
      incr listed $count
      continue
    }
    if {[string trim $line] eq ""} {
      continue
    }
    if {$kind eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
      error "flat: unexpected line in ${tag}_annotation.rpt: $line"
    }
    incr listed -1
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] < 2} {
      continue
    }
    if {$pin ne "" && [string match TIE* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    if {$port ne "" && [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] == 0} {
      continue
    }
    set level top
    foreach bank $banks {
      if {[string match $bank/* $name]} {
        set level $bank
      }
    }
    dict incr counts $level,$kind
    if {[dict get $counts $level,$kind] <= 5} {
      puts "flat: $name in $level lacks parasitics"
    }
  }
  if {$listed != 0} {
    error "flat: ${tag}_annotation.rpt names $listed drivers fewer than it counts"
  }
  set short {}
  foreach level [concat top $banks] {
    set none [dict get $counts $level,none]
    set partial [dict get $counts $level,partial]
    puts "flat: $level has $none drivers without parasitics and $partial with part of them"
    if {$level eq "top" && $top_spef eq "none"} {
      continue
    }
    if {$none > 0 || $partial > 0} {
      lappend short $level
    }
  }
  if {[llength $short] > 0} {
    error "flat: parasitics are missing in [join $short {, }], see ${tag}_annotation.rpt"
  }
  return $banks
}

# Read a report written by a timing command as one number
proc report_value {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp $pattern $text -> value]} {
    error "flat: [file tail $file] has no figure: [string trim $text]"
  }
  return $value
}

# Give the worst slack of the paths that a search finds, or "none"
proc worst_found {args} {
  set worst none
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne "none"} {
    set worst [format %.1f $worst]
  }
  return $worst
}

# Take the SRAM derates from the bank's constraints
# The top's constraints see the SRAMs only inside the bank's timing view, so they carry no
# derate for them.
set handle [open $::env(BANK_SDC)]
set sram_derates [regexp -all -inline -line {^set_timing_derate .*get_lib_cells \*/fakeram.*$} [read $handle]]
close $handle
if {[llength $sram_derates] != 4} {
  error "flat: expected four SRAM derates in the bank's constraints, found [llength $sram_derates]"
}

# The top's clock tree exists once it is routed, and its ports are then timed against it
set ::clock_tree_built [expr {$top_spef ne "none"}]

# Time the core ports from the register that the top's own session takes as its reference
# Flat, the mean clock arrival would also count the banks' flops, about 60,000 registers that are on no
# port path, and pull the reference over 100 ps earlier than the top's sign-off takes it.
set sdc $::env(SDC)
if {$::clock_tree_built} {
  if {![info exists ::env(CLK_REFERENCE_PIN)] || $::env(CLK_REFERENCE_PIN) eq ""} {
    error "flat: CLK_REFERENCE_PIN names no register for the core ports"
  }
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set fixed "\[list -clock clk -reference_pin \[get_pins {$::env(CLK_REFERENCE_PIN)}\]\]"
  if {[regsub -all {\[at_mean_arrival clk\]} $text $fixed text] != 1} {
    error "flat: $sdc does not take the core ports' reference from at_mean_arrival clk exactly once"
  }
  set sdc $out_dir/[file rootname [file tail $sdc]]_$corner.sdc
  set handle [open $sdc w]
  puts -nonewline $handle $text
  close $handle
  puts "flat: core ports are timed from $::env(CLK_REFERENCE_PIN), the top's reference at $corner"
}

set modes {func shift capture bist}
if {[info exists ::env(FLAT_MODES)]} {
  set modes $::env(FLAT_MODES)
}
set figures [dict create]
set misses {}
set faults {}
foreach mode $modes {
  set tag flat_${corner}_$mode
  puts "flat: $corner $mode"
  set banks [link_flat $tag]

  # Read the mode's constraints and time the clocks through both trees
  set ::env(SIGNOFF_MODE) $mode
  read_constraints $sdc
  foreach derate $sram_derates {
    if {[regexp {\[(WARNING|ERROR)} [run_captured $derate]]} {
      error "flat: $derate matches nothing"
    }
  }
  set_propagated_clock [all_clocks]
  if {!$::clock_tree_built} {
    puts "flat: core ports are timed from the ideal clock"
  }

  # Check that the mode constrains every endpoint
  # Linked from Verilog, an input port that reaches no pin is listed as an unconstrained
  # endpoint, so such ports are passed over. Asynchronous inputs carry a bound instead of a delay.
  check_setup -verbose > $report_dir/${tag}_check_setup.rpt
  set handle [open $report_dir/${tag}_check_setup.rpt]
  set section ""
  set gaps 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
      continue
    }
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^\[(INFO|WARNING) } $line]} {
      puts $line
      continue
    }
    if {$section eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
      error "flat: unexpected line in ${tag}_check_setup.rpt: $line"
    }
    if {[string match "*missing set_input_delay" $section] && $name in $asynchronous_inputs} {
      continue
    }
    set port [get_ports -quiet $name]
    if {[string match "*unconstrained endpoint*" $section] && $port ne ""
        && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      continue
    }
    incr gaps
    if {$gaps <= 5} {
      puts "flat: $mode $section: $name"
    }
  }
  close $handle
  dict set figures $mode constraint_gaps $gaps
  if {$mode eq "func" && $gaps > 0} {
    lappend faults "$mode: $gaps ports or endpoints unconstrained, see ${tag}_check_setup.rpt"
  }

  # Write the whole design's worst slack and total
  report_worst_slack -max -digits 1 > $report_dir/${tag}_wns.rpt
  report_worst_slack -min -digits 1 > $report_dir/${tag}_whs.rpt
  report_tns -max -digits 1 > $report_dir/${tag}_tns.rpt
  report_tns -min -digits 1 > $report_dir/${tag}_ths.rpt
  dict set figures $mode setup_wns [report_value $report_dir/${tag}_wns.rpt {worst slack max (\S+)}]
  dict set figures $mode hold_wns [report_value $report_dir/${tag}_whs.rpt {worst slack min (\S+)}]
  dict set figures $mode setup_tns [report_value $report_dir/${tag}_tns.rpt {tns max (\S+)}]
  dict set figures $mode hold_tns [report_value $report_dir/${tag}_ths.rpt {tns min (\S+)}]
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 > $report_dir/${tag}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 > $report_dir/${tag}_hold.rpt
  report_clock_latency -digits 1 > $report_dir/${tag}_latency.rpt

  # Write the worst paths that cross a bank's boundary, with both trees shown
  set boundary {}
  foreach bank $banks {
    lappend boundary {*}[get_pins $bank/*]
  }
  report_checks -path_delay max -through $boundary -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $report_dir/${tag}_crossing_setup.rpt
  report_checks -path_delay min -through $boundary -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $report_dir/${tag}_crossing_hold.rpt
  dict set figures $mode crossing_setup [worst_found -path_delay max -through $boundary]
  dict set figures $mode crossing_hold [worst_found -path_delay min -through $boundary]

  # Time each bank's own paths, to compare with the bank alone
  foreach bank $banks {
    set cells [get_cells $bank/*]
    dict set figures $mode $bank setup [worst_found -path_delay max -from $cells -to $cells]
    dict set figures $mode $bank hold [worst_found -path_delay min -from $cells -to $cells]
  }

  # Record the mode's figures and misses
  foreach name {setup_wns setup_tns hold_wns hold_tns crossing_setup crossing_hold} {
    set value [dict get $figures $mode $name]
    report_figure ${mode}_$name $value
    if {$value ne "none" && $value < 0} {
      lappend misses "$mode $name $value"
    }
  }
}

# Write the figures of this corner
set handle [open $out_dir/flat_$corner.json w]
puts $handle "\{"
puts $handle "  \"corner\": [json_string $corner],"
puts $handle "  \"top_netlist\": [json_string $top_netlist],"
puts $handle "  \"top_spef\": [json_string $top_spef],"
puts $handle "  \"bank_netlist\": [json_string $bank_netlist],"
puts $handle "  \"bank_spef\": [json_string $bank_spef],"
puts $handle "  \"sdc\": [json_string $::env(SDC)],"
puts $handle "  \"misses\": \[[join [lmap miss $misses {json_string $miss}] {, }]\],"
puts $handle "  \"faults\": \[[join [lmap fault $faults {json_string $fault}] {, }]\],"
puts $handle "  \"modes\": \{"
set mode_lines {}
foreach mode $modes {
  set fields [list "\"constraint_gaps\": [dict get $figures $mode constraint_gaps]"]
  foreach name {setup_wns setup_tns hold_wns hold_tns crossing_setup crossing_hold} {
    set value [dict get $figures $mode $name]
    lappend fields "\"$name\": [expr {$value eq "none" ? "null" : $value}]"
  }
  set bank_fields {}
  foreach bank $banks {
    set setup [dict get $figures $mode $bank setup]
    set hold [dict get $figures $mode $bank hold]
    lappend bank_fields "\"$bank\": \{\"setup\": [expr {$setup eq "none" ? "null" : $setup}],\
      \"hold\": [expr {$hold eq "none" ? "null" : $hold}]\}"
  }
  lappend fields "\"banks\": \{[join $bank_fields {, }]\}"
  lappend mode_lines "    \"$mode\": \{[join $fields {, }]\}"
}
puts $handle [join $mode_lines ",\n"]
puts $handle "  \}"
puts $handle "\}"
close $handle
puts "flat: wrote flat_$corner.json"

# End with the verdict
foreach fault $faults {
  puts "flat: fault: $fault"
}
foreach miss $misses {
  puts "flat: miss: $miss"
}
if {[llength $faults] > 0 || [llength $misses] > 0} {
  puts "flat: $corner failed"
  exit 1
}
if {$top_spef eq "none"} {
  puts "flat: $corner not judged, the top has no parasitics"
  exit 2
}
puts "flat: $corner passed"
