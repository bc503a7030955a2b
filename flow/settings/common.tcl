# Flow settings read by every stage

# Regions and supplies
set ::flow(regions) {aon VDD_AON sw VDD_SW}
set ::flow(ground) VSS
set ::flow(switched_prefix) u_sw.

# Routing layers
set ::flow(min_layer) Metal1
set ::flow(min_signal_layer) Metal2
set ::flow(max_signal_layer) TopMetal1
set ::flow(max_supply_layer) TopMetal1

# Parasitic estimates. Each routing layer's resistance (kohm/um) and
# capacitance (pF/um) at the nominal rules, fitted by scripts/fit_layer_rc.py
# to the extraction of the first full pass's routes (8,816 nets, every fifth).
# The platform's values gave Metal5 less than half the extracted capacitance,
# TopMetal1 none, and Metal2 and Metal3 several times the resistance, so the
# estimates at global route read 0.9 ns better than the extracted routes.
# TopMetal1's resistance is the technology LEF's, 0.021 ohm a square at 1.64 um
# wide, since too few nets use it for a fit. Signal wires before routing take
# the length-weighted mean of the layers, clock wires that of Metal4 and
# Metal5, which carry the trees.
set ::flow(layer_rc) {
  Metal2    4.340e-4 1.330e-4
  Metal3    4.406e-4 1.546e-4
  Metal4    4.274e-4 1.937e-4
  Metal5    4.397e-4 1.921e-4
  TopMetal1 1.280e-5 1.438e-4
}
set ::flow(signal_wire_rc) {4.36e-4 1.679e-4}
set ::flow(clock_wire_rc) {4.33e-4 1.93e-4}

# The kit's extraction rules are nominal, and the corners take the capacitance
# spread of its other rule sets, in the estimates and in the ECO's extraction.
set ::flow(corner_capacitance) {slow 1.12 fast 0.88}

# Timing
set ::flow(ocv_derate) 0.05
set ::flow(max_transition) 0.8

# Slew and capacitance margin in percent of each limit for the repairs on the
# global routes. Without it, buf_1 fanout buffers at the edge banks' mask and
# address pins met the SRAMs' 0.595 ns limit on the estimates and missed it by
# 0.03 ns on the routes. At placement the margin buffered more nets across the
# macro rows, and the global routes took longer detours.
set ::flow(slew_margin) 20

# Cells that repair must not pick: the platform's, and every scan flop but the
# chosen one and its stronger size, so that resizing keeps the scan cell's pins.
# The stronger size drives the long wires from the registers at the SRAM
# outputs, which took 0.86 ns at the weaker one after global routing.
set ::flow(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}
set ::flow(hold_margin) 0.05
