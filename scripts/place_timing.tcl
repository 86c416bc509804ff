# Run through the flow's own loader: make timing-place
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Slack by corner
foreach corner {slow fast} {
  puts [format "corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

# Worst endpoints and paths at the slow corner
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew cap fanout} -digits 3

# Vector stage of the search engine, which keeps a reserve for revision B's tie-break
set vector_pins [get_pins {u_search_engine.vector_x*/D u_search_engine.vector_y*/D}]
set vector_path [find_timing_paths -path_delay max -corner slow -to $vector_pins]
puts [format "vector stage: setup slack %.3f ns at the slow corner over %d data pins" \
  [get_property $vector_path slack] [llength $vector_pins]]
report_checks -path_delay max -corner slow -to $vector_pins -group_path_count 5 -format end
report_checks -path_delay max -corner slow -to $vector_pins -fields {fanout} -digits 3
