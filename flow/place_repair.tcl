# Vector stage reserve
# Revision B's tie-break lands on the vector registers by ECO once the base layers are fixed, so their stage must
# keep 3 ns of setup slack. For this repair only, their clock pins carry 3.1 ns more setup uncertainty than the
# clock's own 0.25 ns.
set vector_clocks [get_pins {u_search_engine.vector_x*/CLK u_search_engine.vector_y*/CLK}]
set_clock_uncertainty -setup [expr {0.25 + 3.1}] $vector_clocks

# Setup repair at placement
# The margin covers the change from placement parasitics to the built tree. The tree step repairs again once the
# port budgets follow the clock arrival.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -verbose
unset_clock_uncertainty -setup $vector_clocks

# Slew, capacitance and fanout after the new buffers
repair_design -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
