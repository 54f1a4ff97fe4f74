# Reroute of shorted nets

# List the nets of every short between two signal nets in a router report
proc shorted_nets {report} {
  set handle [open $report]
  set nets {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs: net:(\S+) net:(\S+)\s*$} $line -> first second]} {
      lappend nets $first $second
    }
  }
  close $handle
  return [lsort -unique $nets]
}

# Remove the wires of those nets and route them again, a few rounds at most
proc reroute_shorts {report rounds stage} {
  global route_bottom_layer route_top_layer route_iterations
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [shorted_nets $report]
    if {[llength $nets] == 0} {
      break
    }
    puts "$stage: round $round reroutes [llength $nets] shorted nets: [join $nets { }]"
    global_route -start_incremental
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -bottom_routing_layer $route_bottom_layer \
      -top_routing_layer $route_top_layer -droute_end_iter $route_iterations
  }
  set nets [shorted_nets $report]
  if {[llength $nets] > 0} {
    error "$stage: shorts left between [join $nets { }]"
  }
  puts "$stage: no shorts between signal nets"
}
