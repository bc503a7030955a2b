# Flow settings for wrasse_pmv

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

# Regions and supplies
set ::flow(regions) {aon VDD_AON sw VDD_SW}
set ::flow(ground) VSS
set ::flow(switched_prefix) u_sw.

# Pins
set ::flow(pin_layer_horizontal) Metal3
set ::flow(pin_layer_vertical) Metal4

# Routing layers
set ::flow(min_layer) Metal1
set ::flow(min_signal_layer) Metal2
set ::flow(max_signal_layer) TopMetal1
set ::flow(max_supply_layer) TopMetal1

# Scan chains: index, domain, clock
set ::flow(scan_cell) sg13g2_sdfrbpq_1
set ::flow(scan_chains) {
  0 aon clk_ahb
  1 aon clk_pix
  2 aon clk_pix
  3 sw clk_pix
  4 sw clk_pix
  5 sw clk_pix
  6 sw clk_pix
  7 sw clk_pix
}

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

# Timing
set ::flow(ocv_derate) 0.05
set ::flow(max_transition) 0.8

# Cells that repair must not pick: the platform's, and every scan flop but the
# chosen one and its stronger size, so that resizing keeps the scan cell's pins.
# The stronger size drives the long wires from the registers at the SRAM
# outputs, which took 0.86 ns at the weaker one after global routing.
set ::flow(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}

# Placement
set ::flow(place_density) 0.60

# Grid analysis
set ::flow(ir_activity) 0.1

# Clock trees
set ::flow(clock_root_buffer) sg13g2_buf_16
set ::flow(clock_buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::flow(clock_cluster_size) 8
set ::flow(clock_cluster_diameter) 60
set ::flow(clock_buffer_distance) 100
set ::flow(sram_cluster_diameter) 100
set ::flow(sram_clock_buffer) sg13g2_buf_8
set ::flow(sram_clock_lead) 0.3
set ::flow(sram_lead_margin) 0.1
set ::flow(hold_margin) 0.05

# Routing
set ::flow(route_adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set ::flow(antenna_margin) 30
set ::flow(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set ::flow(route_iterations) 64

# The kit's extraction rules are nominal, and the corners take the capacitance
# spread of its other rule sets, in the estimates and in the ECO's extraction.
set ::flow(corner_capacitance) {slow 1.12 fast 0.88}

# Routed timing ECO
# Margins of the ECO's repair. The ECO routes every net again, and the new
# routes move the slacks from the repair's estimate (-0.19 ns at the worst
# endpoint in the second pass). Wider margins, 0.4 ns of setup and 20% of slew,
# made the repair change more cells, and their new routes left -1.11 ns, so the
# margins stay small.
set ::flow(eco_setup_margin) 0.05
set ::flow(eco_slew_margin) 0
# Antenna margin on the routed nets before the ECO routes them all again: with
# 30% there, 19 nets broke the rule on the new routes of the second pass
set ::flow(eco_antenna_margin) 60
# Smallest change of an SRAM clock that the ECO makes to balance its slacks,
# and the setup slack that it leaves at the registers that the SRAM feeds
set ::flow(sram_skew_step) 0.05
set ::flow(sram_output_margin) 0.1
