# Flow helpers

# Turn a settings dict into command options
proc dict_options {settings} {
  set options {}
  dict for {key value} $settings {
    lappend options -$key $value
  }
  return $options
}

# Find the hard macros of the design
proc macro_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Quote a value for JSON
proc json_string {value} {
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

# Write a stage's figure for the run record
proc report_figure {name value} {
  puts [format "figure: %-24s %s" $name $value]
}

# Cut the rows out of boxes in microns, keeping the pieces outside them
proc cut_rows_in_boxes {boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low_y [$box yMin]
    set high_y [$box yMax]
    set site [$row getSite]
    set site_width [$site getWidth]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach free $boxes {
      lassign [lmap value $free {expr {round($value * $dbu)}}] free_lx free_ly free_ux free_uy
      if {$free_ly >= $high_y || $free_uy <= $low_y} {
        continue
      }
      set kept {}
      foreach piece $pieces {
        lassign $piece piece_lx piece_ux
        if {$free_ux <= $piece_lx || $free_lx >= $piece_ux} {
          lappend kept $piece
          continue
        }
        if {$free_lx > $piece_lx} {
          lappend kept [list $piece_lx $free_lx]
        }
        if {$free_ux < $piece_ux} {
          lappend kept [list $free_ux $piece_ux]
        }
      }
      set pieces $kept
    }
    if {[llength $pieces] == 1 && $pieces eq [list [list [$box xMin] [$box xMax]]]} {
      continue
    }

    # Rebuild the row from the pieces that still hold whole sites
    set name [$row getName]
    set orient [$row getOrient]
    set origin_x [$box xMin]
    odb::dbRow_destroy $row
    incr cut
    set index 0
    foreach piece $pieces {
      lassign $piece piece_lx piece_ux
      set first [expr {$origin_x + (($piece_lx - $origin_x + $site_width - 1) / $site_width) * $site_width}]
      set sites [expr {($piece_ux - $first) / $site_width}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$index $site $first $low_y $orient HORIZONTAL $sites $site_width
        incr index
      }
    }
  }
  return $cut
}

# Write a stage's setup and hold reports at both corners
proc report_stage_timing {report_dir stage} {
  report_worst_slack -max -digits 1 > $report_dir/${stage}_wns.rpt
  report_worst_slack -min -digits 1 > $report_dir/${stage}_whs.rpt
  report_tns -max -digits 1 > $report_dir/${stage}_tns.rpt
  report_tns -min -digits 1 > $report_dir/${stage}_ths.rpt
  foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 1 \
      > $report_dir/${stage}_${corner}.rpt
  }
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    > $report_dir/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    > $report_dir/${stage}_hold.rpt
}
