# Port timing of a hand-off view against its own netlist

set design $::env(DESIGN)
set side $::env(CHECK_SIDE)
set handoff_dir $::env(HANDOFF_DIR)
set check_dir $::env(CHECK_DIR)
set lib_corner $::env(LIB_CORNER)
set stem ${design}_$lib_corner
set sdc $handoff_dir/$design/${design}_func.sdc
file mkdir $check_dir

# Read one corner's cells and memories, with the partition's hand-off views at the top
set block_lefs {}
set block_libs {}
if {$design eq "vcache"} {
  set block_lefs [list $handoff_dir/vcache_bank/vcache_bank.lef]
  set block_libs [list $handoff_dir/vcache_bank/vcache_bank_CORNER.lib]
}
if {$side eq "model"} {
  set block_lefs [list $handoff_dir/$design/$design.lef]
  set block_libs [list $::env(MODEL_LIB)]
}
source flow/platform.tcl
puts "check: $side side of $design at $lib_corner"

# Write one value a port, for the comparison
proc write_ports {path columns} {
  set handle [open $path w]
  puts $handle [join [concat port direction $columns] \t]
  foreach port [lsort -dictionary [get_ports *]] {
    set values [list [get_full_name $port] [get_property $port direction]]
    foreach column $columns {
      lappend values [get_property $port $column]
    }
    puts $handle [join $values \t]
  }
  close $handle
}

if {$side eq "block"} {

  # Time the routed netlist on its extraction with the hand-off constraints
  read_verilog $handoff_dir/$design/$design.v
  link_design $design
  read_spef $handoff_dir/$design/${design}_$lib_corner.spef
  read_sdc $sdc
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "check: block [format {setup %.1f ps, hold %.1f ps} $setup $hold]"

  # Write each port's slacks, then again without the common clock path credit
  # A model has no clock path of its own to share with the budget's reference register.
  write_ports $check_dir/${stem}_block.tsv {slack_max slack_min}
  sta::set_crpr_enabled 0
  write_ports $check_dir/${stem}_plain.tsv {slack_max slack_min}
  sta::set_crpr_enabled 1

  # Write the clock arrival of each reference pin of the port budgets
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  set handle [open $check_dir/${stem}_references.tsv w]
  puts $handle "pin\tlate\tearly"
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins $name]
    puts $handle [join [list $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
  }
  close $handle
  puts "check: [llength $references] reference pins"

  # List the ports whose paths start or end at an SRAM
  set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
  set sram_ports {}
  if {[llength $srams]} {
    set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
    set sram_clocks [get_pins -of_objects $srams -filter "name == clk"]
    foreach port [get_ports *] {
      if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -to $sram_inputs -path_delay min_max]
      } else {
        set paths [find_timing_paths -from $sram_clocks -to $port -path_delay min_max]
      }
      if {[llength $paths]} {
        lappend sram_ports [get_full_name $port]
      }
    }
  }
  puts "check: [llength $srams] SRAMs, [llength $sram_ports] ports with SRAM paths: $sram_ports"

  # Find whether an SRAM sets the worst inner path or the earliest or latest clock sink
  set inner [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -from [all_registers -clock_pins] \
    -to [all_registers -data_pins]] 0] slack]]
  set sram_inner none
  set sram_clock none
  if {[llength $srams]} {
    set ends [concat [find_timing_paths -path_delay max -from $sram_clocks] [find_timing_paths -path_delay max -to $sram_inputs]]
    set sram_inner [format %.1f [tcl::mathfunc::min {*}[lmap end $ends {sta::time_sta_ui [$end slack]}]]]
    set sram_names [lmap pin $sram_clocks {get_full_name $pin}]
    set sinks {}
    foreach pin [all_registers -clock_pins] {
      if {[get_full_name $pin] ni $sram_names} {
        lappend sinks [get_property $pin arrival_max_rise]
      }
    }
    set sram_sinks [lmap pin $sram_clocks {get_property $pin arrival_max_rise}]
    set sram_clock [format {%.1f to %.1f, registers %.1f to %.1f} [tcl::mathfunc::min {*}$sram_sinks] \
      [tcl::mathfunc::max {*}$sram_sinks] [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks]]
  }
  puts "check: inner setup [format %.1f $inner] ps, through an SRAM $sram_inner, SRAM clock arrivals $sram_clock"
  set handle [open $check_dir/${stem}_block_summary.txt w]
  puts $handle "setup $setup\nhold $hold\nsrams [llength $srams]\nsram_ports $sram_ports\ninner $inner"
  puts $handle "sram_inner $sram_inner\nsram_clock $sram_clock"
  close $handle

  # Write a netlist that holds the view alone, its ports wired to the wrapper's
  set buses {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set handle [open $check_dir/${design}_wrapper.v w]
  puts $handle "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
  dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $handle "  [dict get $directions $base] $range$base;"
  }
  puts $handle "  $design u_view ([join [lmap base [dict keys $buses] {format {.%s(%s)} $base $base}] {, }]);"
  puts $handle "endmodule"
  close $handle

} else {

  # Read the wrapper with the view
  read_verilog $check_dir/${design}_wrapper.v
  link_design ${design}_wrapper

  # Read the port constraints of the hand-off constraints
  # Internal pins and cells do not exist here, so exceptions on them are left out and ports
  # with exceptions are listed. A reference pin becomes its clock arrival in the block's own
  # run: late for input maximum and output minimum, early for the other two, as the timer takes it.
  set arrivals {}
  set handle [open $check_dir/${stem}_references.tsv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name late early
    dict set arrivals $name [list $late $early]
  }
  close $handle
  set handle [open $sdc]
  set lines [split [regsub -all {\\\n\s*} [read $handle] { }] \n]
  close $handle
  set kept {}
  set derates {}
  set excepted {}
  set left_out 0
  foreach line $lines {
    set command [lindex [split [string trim $line]] 0]
    if {$command eq "" || [string match #* $command] || $command eq "current_design"} {
      continue
    }
    if {$command in {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
      foreach {- port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
        lappend excepted $port
      }
      incr left_out
      continue
    }
    if {$command eq "set_timing_derate"} {
      if {[string match {*get_lib_cells*} $line]} {
        incr left_out
      } else {
        lappend derates $line
      }
      continue
    }
    if {$command ni {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_load
        set_driving_cell set_input_delay set_output_delay}} {
      error "check: $sdc has a command that this check does not read: $command"
    }
    if {[regexp {get_pins|get_cells} [regsub {\-reference_pin \[get_pins \{[^\}]+\}\]} $line {}]]} {
      incr left_out
      continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command delay middle pin rest]} {
      lassign [dict get $arrivals $pin] late early
      set maximum [string match {*-max*} $middle]
      if {$command eq "set_input_delay"} {
        set delay [expr {$delay + ($maximum ? $late : $early)}]
      } else {
        set delay [expr {$delay - ($maximum ? $early : $late)}]
      }
      set line "$command $delay $middle$rest"
    }
    lappend kept $line
  }
  foreach line $kept {
    eval $line
  }
  set excepted [lsort -unique $excepted]
  puts "check: [llength $kept] port constraints read, $left_out lines on exceptions or inner objects left out"
  puts "check: ports with exceptions: $excepted"
  set handle [open $check_dir/${stem}_excepted.txt w]
  puts $handle [join $excepted \n]
  close $handle

  # Time the view without derates, then with the constraints' derates
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "check: model [format {setup %.1f ps, hold %.1f ps} $setup $hold]"
  write_ports $check_dir/${stem}_model.tsv {slack_max slack_min}
  foreach line $derates {
    eval $line
  }
  set setup_derated [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_derated [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "check: model with derates [format {setup %.1f ps, hold %.1f ps} $setup_derated $hold_derated]"
  write_ports $check_dir/${stem}_derated.tsv {slack_max slack_min}
  set handle [open $check_dir/${stem}_model_summary.txt w]
  puts $handle "setup $setup\nhold $hold\nsetup_derated $setup_derated\nhold_derated $hold_derated\nexcepted [llength $excepted]"
  close $handle
}
