set place_density 0.55

# Four chains on clk and one on hclk. The slices' chains run through
# scan_in and scan_out 0 to 15 by the netlist.
set scan_chains {clk {16 17 18 19} hclk {20}}

# Spare groups, one a tile of logic, and every register within reach of one
# (um). The tile sets the spares at about 1.5% of the cell area.
set spare_tile 45.0
set spare_reach 50.0
