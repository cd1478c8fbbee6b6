# Filler cells ahead of detailed routing

# Rows are filled before the router runs, so that it sees the fillers' Metal1
# rails and no cell is added to a routed row afterwards. FILL_CELLS holds
# plain fillers only: the kit's decap cells break M1.b beside routed wires.
filler_placement $::env(FILL_CELLS)
check_placement
