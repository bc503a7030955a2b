# Netlist change on a routed database

source [file join $::env(REPOSITORY) flow common.tcl]
read_settings route cts eco
source $::env(ECO_PATCH)

set ::clock_tree_built 1
load_stage $::env(ECO_START)
set block [block]
set_routing_layers -signal $::flow(min_signal_layer)-$::flow(max_signal_layer)

# Keep every routed wire, so that only the changed nets are routed again
source [file join $::flow_dir eco_wires.tcl]
source [file join $::env(REPOSITORY) eco def_patches.tcl]
keep_routed_wires

# Note where every start cell stands
set ::start_places {}
foreach inst [$block getInsts] {
  dict set ::start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Hold the start cells other than fill while a step legalizes cells
proc hold_start_cells {} {
  set ::held {}
  foreach inst [[block] getInsts] {
    if {[dict exists $::start_places [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::held $inst
    }
  }
}

proc release_start_cells {} {
  foreach inst $::held {
    $inst setPlacementStatus PLACED
  }
  set ::held {}
}

# Check that no start cell other than fill moved, and that every new cell sits in aon
proc check_start_cells {} {
  set moved 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] == "CORE_SPACER"} {
      continue
    }
    if {[dict exists $::start_places $name]} {
      if {[dict get $::start_places $name] != [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "ECO: start cell $name moved or changed"
        incr moved
      }
    } elseif {[$inst getRegion] == "NULL" || [[$inst getRegion] getName] != "aon"} {
      error "new cell $name is outside the aon region"
    }
  }
  if {$moved > 0} {
    error "$moved start cells moved"
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Open an incremental global route for the new and changed nets
global_route -start_incremental

# Make the netlist change
make_patch
report_patch
check_patch_against_diff $::env(ECO_DIFF)

# Place the new cells next to the logic that they join, on free sites of the
# aon region, where only the fill under them is taken out. No start cell moves.
place_patch_cells
if {[llength $::patch_registers] > 0} {
  connect_patch_registers
  stitch_patch_registers
}
read_wire_patches
legalize_patch_cells
check_placement -verbose
connect_supplies

check_start_cells
report_patch_places
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_$::env(ECO_OUTPUT).rpt

# Put diodes on the new and changed nets whose global routes come near the
# antenna rule before they are routed, so that the router runs once. Every
# start cell is held while the repair legalizes its diodes.
remove_fillers
hold_start_cells
repair_antennas_in_regions -ratio_margin $::flow(eco_antenna_margin) -diode_only
release_start_cells
check_start_cells

# Route the changed nets with every other routed wire put back as it was
route_changed_nets {}

# Repair the antennas of the new routes on the detailed routes, as the
# release's ECO rounds do
for {set pass 1} {$pass <= $::flow(eco_antenna_passes)} {incr pass} {
  set violations [check_antennas]
  if {$violations == 0} {
    break
  }
  puts "ECO: $violations antenna nets on the new routes, repair pass $pass"
  remove_fillers
  hold_start_cells
  repair_antennas_in_regions -ratio_margin $::flow(eco_antenna_margin) -diode_only
  release_start_cells
  check_start_cells
  filler_placement $::flow(fill_cells)
  join_new_cells_to_regions
  connect_supplies
  detailed_route -output_drc $::env(REPORTS)/$::env(ECO_OUTPUT)_antenna_drc.rpt -or_seed 1 \
    -droute_end_iter $::flow(route_iterations) -drc_report_iter_step 10 -verbose 1
}
check_antennas -report_file $::env(REPORTS)/antennas_$::env(ECO_OUTPUT).rpt
save_stage 8_2_eco
