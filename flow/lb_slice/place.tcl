set place_density 0.50

# Four chains on clk, scan_in[i] to scan_out[i]
set scan_chains {clk {0 1 2 3}}

# Spare groups, one a tile of logic, and every register within reach of one
# (um). The tile sets the spares at about 1.5% of the cell area.
set spare_tile 24.0
set spare_reach 30.0
