# Placement and timing repair of wrasse_pmv

source [file join [file dirname [info script]] common.tcl]

load_stage $::build/5_1_global_place.odb
set_routing_layers -signal $::flow(min_signal_layer)-$::flow(max_signal_layer)
estimate_parasitics -placement

# Put a buffer on every input and output port, so that a port meets a buffer
# and not the logic. The clock ports keep their trees' roots.
buffer_ports -inputs -outputs
join_new_cells_to_regions
connect_supplies

# Repair slew, capacitance and fanout. A tighter slew limit than the kit's
# makes repair_design buffer the long channel wires before timing repair.
set_max_transition $::flow(max_transition) [current_design]
repair_design
join_new_cells_to_regions
connect_supplies
detailed_placement

# Repair setup at the slow corner. Gate cloning stays off, because a copy of a
# clamp would sit outside u_isolation.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_gate_cloning
join_new_cells_to_regions
connect_supplies
detailed_placement

# Report placed timing by clock
estimate_parasitics -placement
report_clock_slack
save_stage 5_2_place
check_legal_placement
