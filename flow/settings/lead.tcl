# SRAM clock lead stage settings

# An SRAM clocked later than this before the mean arrival of the switched
# registers, at the slow corner on the extracted routes, loses the delay cells
# that the ECO rounds put ahead of its clock: the low end of the
# specification's band of 0 to 0.45 ns
set ::flow(sram_lead_floor) 0.0

