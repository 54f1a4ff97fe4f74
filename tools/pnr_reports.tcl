# Router reports after placement

# List the failing paths and route a copy to see congestion
report_failing_paths -format tsv -max_count 200 -file $report_dir/3_place_failing.tsv
set routable [check_routability -report_file $report_dir/3_place_congestion.rpt]
puts "place: routability check [expr {$routable ? {passed} : {found crowded places}}]"
