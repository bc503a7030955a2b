# Global routing of wrasse_pmv

source [file join [file dirname [info script]] common.tcl]
read_settings route

set ::clock_tree_built 1
load_stage $::build/6_cts.odb
set_routing_layers -signal $::flow(min_signal_layer)-$::flow(max_signal_layer)

# Keep signals off Metal4 over the SRAMs. Their supply pins run over them on
# Metal4, and routes between those pins left shorts that the detailed router
# did not clear; signals cross the rows on TopMetal1 or between the SRAMs.
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create [block] $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Reserve part of the lower layers. Crowded Metal2 and Metal3 slow the
# detailed router more than any other layer on this kit.
foreach {layer adjustment} $::flow(route_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_slack
report_hold_slack

# Repair what the routes show, slew again after timing repair, then route the
# changed nets again
global_route -start_incremental
set_max_transition $::flow(max_transition) [current_design]
repair_design -slew_margin $::flow(slew_margin) -cap_margin $::flow(slew_margin)
repair_timing -setup -skip_last_gasp -skip_gate_cloning
repair_timing -hold -hold_margin $::flow(hold_margin) -skip_gate_cloning
repair_design -slew_margin $::flow(slew_margin) -cap_margin $::flow(slew_margin)
join_new_cells_to_regions
connect_supplies
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt

# Repair antennas with margin, since the detailed routes come out longer
repair_antennas_in_regions -iterations 5 -ratio_margin $::flow(antenna_margin)
check_antennas -report_file $::env(REPORTS)/antennas_global_route.rpt

# Report timing on the routes
estimate_parasitics -global_routing
report_clock_slack
report_hold_slack
report_clock_latencies "on the global routes"
save_stage 7_global_route
check_legal_placement
