# Detailed routing of wrasse_pmv

source [file join [file dirname [info script]] common.tcl]
read_settings route

set ::clock_tree_built 1
load_stage $::build/7_global_route.odb
set_routing_layers -signal $::flow(min_signal_layer)-$::flow(max_signal_layer)

# Fill the rows before routing, without decap cells, whose Metal1 breaks M1.b
filler_placement $::flow(fill_cells)
join_new_cells_to_regions
connect_supplies

# Route
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -or_seed 1 -droute_end_iter $::flow(route_iterations) \
  -drc_report_iter_step 10 -verbose 1

# Report antennas, which the ECO stage repairs with the fill taken out
check_antennas -report_file $::env(REPORTS)/antennas_route.rpt
save_stage 8_detail_route
