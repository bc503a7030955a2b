# Global routing of wrasse_pmv

source [file join [file dirname [info script]] common.tcl]
read_settings floorplan route

set ::clock_tree_built 1
load_stage $::build/6_cts.odb
set_routing_layers -signal $::flow(min_signal_layer)-$::flow(max_signal_layer)

# Driver of a net, or nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Put a diode beside each SRAM input that logic drives, and beside each input
# port. The stricter reading of the kit's antenna deck counts a gate as exposed
# until a diffusion joins its net, and a route that climbs over the SRAM rows
# joins the SRAM pin to its driver only on a higher metal: in release run 4 one
# window bank input read 255.1, over the 220 that may stand. The repair at
# global route sees the SRAMs' gate areas in their abstracts but judges the
# kit's milder rule. The block's own inputs take a diode too, since the chip's
# router sees no gate area behind the pins of the block's abstract.
proc place_input_diodes {} {
  set block [block]
  set master [[ord::get_db] findMaster $::flow(input_diode)]
  set core [$block getCoreArea]
  set inset [dbu 2.0]
  set diodes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "A_CLK"} {
        continue
      }
      set driver [net_driver $net]
      if {$driver == "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        continue
      }
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set y [expr {[$macro_box yMin] - [dbu [expr {$::flow(macro_halo) + 2.0}]]}]
      } else {
        set y [expr {[$macro_box yMax] + [dbu [expr {$::flow(macro_halo) + 2.0}]]}]
      }
      set name "diode_sram_[string map {. _ [ _ ] _ \\ ""} [plain_name $inst]]_[string map {[ _ ] _} [[$iterm getMTerm] getName]]"
      lappend diodes [list $name $net $x $y sram]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] != "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net == "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]
    lappend diodes [list "diode_port_[string map {[ _ ] _} [$bterm getName]]" $net $x $y port]
  }
  set counts {sram 0 port 0}
  foreach entry $diodes {
    lassign $entry name net x y kind
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict incr counts $kind
  }
  puts "input diodes: [dict get $counts sram] at SRAM inputs, [dict get $counts port] at input ports"
  join_new_cells_to_regions
  connect_supplies
  detailed_placement
}
place_input_diodes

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

# Repair setup and hold again on the final routes. Legalization, the changed
# routes and the diodes move cells and wires after the repair above: in run 5
# the repair ended at +0.006 ns and the final routes read -0.133 ns. This
# repair keeps the last-gasp moves, which the first one leaves out for its
# run time: without them run 5's second repair stopped at -0.029 ns, short of
# the bar of 0 for detailed routing, and with them the saved database reached
# +0.006 ns.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_gate_cloning
repair_timing -hold -hold_margin $::flow(hold_margin) -skip_gate_cloning
join_new_cells_to_regions
connect_supplies
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_antennas.rpt
repair_antennas_in_regions -iterations 5 -ratio_margin $::flow(antenna_margin)
check_antennas -report_file $::env(REPORTS)/antennas_global_route.rpt

# Report timing on the routes
estimate_parasitics -global_routing
report_clock_slack
report_hold_slack
report_clock_latencies "on the global routes"
save_stage 7_global_route
check_legal_placement
