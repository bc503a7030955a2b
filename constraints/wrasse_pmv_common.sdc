# Wrasse-PMV interfaces and crossings

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate cells and nets on both sides
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]

# Find the mean register clock arrival of each clock
source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk_pix]
set fabric_clock [at_mean_arrival clk_ahb]

# Pixel input from the adjacent filter
set_input_delay {*}$pixel_clock -max 3.2 [get_ports pix_*]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports pix_*]

# Verdict to the head interface
set_output_delay {*}$pixel_clock -max 4.0 [get_ports vrd_*]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports vrd_*]

# AHB-Lite fabric
set_input_delay {*}$fabric_clock -max 4.5 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric_clock -max 4.5 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports -filter "direction == output" ahb_*]

# Scan chains, chain 0 on clk_ahb and chains 1 to 7 on clk_pix
set pixel_scan_budget [expr {0.25 * [get_property [get_clocks clk_pix] period]}]
set fabric_scan_budget [expr {0.25 * [get_property [get_clocks clk_ahb] period]}]
set pixel_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pixel_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$pixel_clock -max $pixel_scan_budget $pixel_scan_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_scan_inputs
set_output_delay {*}$pixel_clock -max $pixel_scan_budget $pixel_scan_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_scan_outputs
set_input_delay {*}$fabric_clock -max $fabric_scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric_clock -max $fabric_scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[0]}]

# Crossings between clk_pix and clk_ahb
# Bound the pixel-to-fabric paths to one clk_pix period. They carry
# acknowledges, status and verdicts into two-flop synchronizers or into
# registers that a synchronized request qualifies, so the bound keeps held data
# ahead of its qualifier.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ahb]
# Drop hold on the same paths, because the clocks have no phase relation.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_ahb]
# Bound the fabric-to-pixel paths to one clk_ahb period. They carry the
# memory request with its held data and the configuration set, each qualified
# by a synchronized level.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_pix]
# Drop hold on the same paths, because the clocks have no phase relation.
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_pix]

# Asynchronous resets and power handshake
# Give each asynchronous port an edge of its domain's clock to count from, so
# that every register it reaches is constrained. The bounds below replace the
# period on these paths.
set_input_delay -clock clk_pix 0.0 [get_ports {rst_pix_n pwr_sw_ack}]
set_input_delay -clock clk_ahb 0.0 [get_ports rst_ahb_n]
set_output_delay -clock clk_pix 0.0 [get_ports pwr_sw_req]
# Bound the pixel reset to one clk_pix period. It is asserted without a clock
# and released through the reset synchronizer, or directly in test mode.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_pix_n]
# Drop hold on the pixel reset, since it changes at no particular clock edge.
set_false_path -hold -from [get_ports rst_pix_n]
# Bound the fabric reset to one clk_ahb period, for the same reason.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_ahb_n]
# Drop hold on the fabric reset, since it changes at no particular clock edge.
set_false_path -hold -from [get_ports rst_ahb_n]
# Bound the board's acknowledge to one clk_pix period. It changes without a
# clock and enters a two-flop synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports pwr_sw_ack]
# Drop hold on the acknowledge, since it changes at no particular clock edge.
set_false_path -hold -from [get_ports pwr_sw_ack]
# Bound the supply request to one clk_pix period. The board's load switch
# takes it as a level without a clock, so it has no budget of its own.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports pwr_sw_req]
# Drop hold on the request, which the board does not sample with a clock.
set_false_path -hold -to [get_ports pwr_sw_req]
# Time no path from the register of the switched domain's input gates through
# the gates; its scan path stays timed. The register rises at power-up sixteen
# edges before the switched reset is released and falls at power-down an edge
# after the reset is asserted, so every register that it reaches through the
# gates is in reset at the next edge, and the registers without reset hold
# pipeline data that reset valid bits qualify. The order is proved on the
# controller (tests/formal/inputs_gate_order.sv).
set_false_path -from [get_cells u_power_control.sw_inputs_enable_q*] -through [get_pins u_isolation.*.u_cell/B]
