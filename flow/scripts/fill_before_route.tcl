# Fill ahead of detailed routing

# Place the fill cells before the router runs, so that it routes round their Metal1
# Filled after routing, the same cells broke spacing to wires already drawn. FILL_CELLS holds no decap cell,
# because the kit's decap cells break M1.b.
filler_placement $::env(FILL_CELLS)
check_placement
