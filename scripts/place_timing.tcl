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

# Vector-forming stage of the search engine, which revision B's tie-break lengthens
report_checks -path_delay max -corner slow -to [get_cells u_search_engine.*vector*] -group_path_count 5 -format end
report_checks -path_delay max -corner slow -to [get_cells u_search_engine.*vector*] -fields {fanout} -digits 3
