# Decap and filler cells ahead of detailed routing
# Decap cells dropped into a routed layout can break Metal1 spacing to the wires, so every gap in the rows is
# filled before the router runs. Decap cells first, because the kit's Activ and Metal1 density minimums (35%)
# are out of reach with the narrow filler cells alone, and the decap also steadies the rails.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
