# Routing settings

set ::flow(route_adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set ::flow(antenna_margin) 30
set ::flow(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set ::flow(route_iterations) 64

# Diode beside each SRAM input that logic drives and each input port, placed
# before global routing
set ::flow(input_diode) sg13g2_antennanp
