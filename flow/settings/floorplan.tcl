# Floorplan settings

# Outline
set ::flow(utilization) 0.52
set ::flow(aspect) 2.0
set ::flow(core_margin) 20.0

# Growth of the synthesized standard-cell area up to the routed design. A scan
# flop (sg13g2_sdfrbpq_1) is 14.5 um2 larger than sg13g2_dfrbpq_1. The clock
# trees, hold repair at the SRAM inputs and the other repairs added 27.5
# percent by the end of the tree stage in the first full pass, and routing
# repair adds more.
set ::flow(scan_flop_growth_um2) 14.5
set ::flow(tree_repair_growth) 0.30

# Macro rows and channels, north to south
set ::flow(macro_height) 191.34
set ::flow(channel_weights) {strip 190 channel0 200 channel1 380}
set ::flow(min_bank_gap) 20.0
set ::flow(macro_halo) 10.0
set ::flow(min_row_width) 40.0

# Gap between the macros of row C. At 20 um the global router took the
# switched clock and the memory port's nets from the strip to channel 0 up to
# 3 mm around the row.
set ::flow(row_c_gap) 60.0

# Pins
set ::flow(pin_layer_horizontal) Metal3
set ::flow(pin_layer_vertical) Metal4
