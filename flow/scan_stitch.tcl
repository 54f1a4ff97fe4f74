# Bank scan chains

# The core is split into one vertical stripe of equal flop count per chain,
# and each chain runs down the west half of its stripe and back up the east
# half, row by row, so that it starts and ends near the spine-facing edge.
source flow/scan_util.tcl
set block [ord::get_db_block]

# Collect placed scan flops
set flops [placed_scan_flops]
if {[llength $flops] < $scan_chains} {
  error "scan: [llength $flops] scan flops for $scan_chains chains"
}
set seconds [synchronizer_pairs [lmap flop $flops {lindex $flop 0}] $sync_first_stage]
puts "scan: [dict size $seconds] synchronizer stages kept behind their first stage"

# Cut stripes west to east and order each one
set stripes [equal_parts [lsort -integer -index 1 $flops] $scan_chains]
set chains [lmap stripe $stripes {keep_pairs [u_turn $stripe] $seconds}]

# Wire each chain from its scan input to its scan output
set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # Hang the scan output on the last flop and drop its old tie-off
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  $out_port connect $previous
  if {$old_net ne "NULL"} {
    remove_dead_net $old_net
  }
  puts "scan: chain $index has [llength $chain] flops"
  incr index
}
