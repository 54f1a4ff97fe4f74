# Scan flop swap

# The kit's scan_replace fails on ASAP7, so each DFFHQN becomes the SDFH of
# the same drive here, its scan enable on scan_en and its scan input left
# open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]

# Swap every plain rising-edge flop
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict incr unscanned $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }

  # Rebuild the instance on the scan master under the same name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

# Report what stays out of the chains
puts "scan: $swapped flops swapped to SDFH"
dict for {master count} $unscanned {
  puts "scan: $count $master not scanned"
}
if {[dict exists $unscanned DFFHQx4_ASAP7_75t_R] || [dict exists $unscanned DFFHQx4_ASAP7_75t_L]} {
  error "scan: DFFHQx4 has no scan twin; keep it out of synthesis"
}
