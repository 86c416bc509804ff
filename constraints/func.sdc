# Scan enable held low in functional mode, so every flop takes its D input
set_case_analysis 0 [get_ports scan_en]
# Test mode held low in functional mode, so clock gates follow their enables and resets pass their synchronizers
set_case_analysis 0 [get_ports test_mode]
