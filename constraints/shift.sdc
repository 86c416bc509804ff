# Scan enable held high in shift, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode held high in shift, so every clock gate is open and every reset synchronizer output is released
set_case_analysis 1 [get_ports test_mode]
