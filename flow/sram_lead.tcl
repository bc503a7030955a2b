# SRAM clock lead on the routed database of wrasse_pmv

source [file join [file dirname [info script]] common.tcl]
read_settings route cts eco lead

set ::clock_tree_built 1
load_stage $::build/$::env(ECO_INPUT).odb
set block [block]
set_routing_layers -signal $::flow(min_signal_layer)-$::flow(max_signal_layer)

# Keep a copy of every routed wire before the extraction reorders them
source [file join [file dirname [info script]] eco_wires.tcl]
keep_routed_wires

# Extract the routes at each corner, as the ECO rounds do
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
set previous_scale 1.0
foreach {corner scale} $::flow(corner_capacitance) {
  set factor [expr {$scale / $previous_scale}]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::build/$::env(ECO_OUTPUT)_$corner.spef
  set previous_scale $scale
}
foreach {corner scale} $::flow(corner_capacitance) {
  read_spef -corner $corner $::build/$::env(ECO_OUTPUT)_$corner.spef
}
report_clock_slack
report_hold_slack
report_clock_latencies "on the extracted routes"
set mean [dict get $::clock_means "clk_pix sw"]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Worst setup slack at the data, address and control pins of an SRAM
proc sram_input_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getMTerm] getName] != "A_CLK"} {
      set slack [get_property [sta_pin $iterm] slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# Replace the delay cells ahead of each SRAM clock that arrives after the
# switched registers by clock buffers. An ECO round estimates a delay cell's
# step before the cell has a wire or a legal place. In run 8 two steps
# estimated at 0.129 and 0.089 ns came out near 0.7 ns on the routes and left
# window banks 4 and 5 clocked 0.13 and 0.18 ns after the registers, outside
# the lead band. Without the cells they read 0.54 ns, above it, so buffers,
# whose delay a short wire hardly moves, take the lead back into the band one
# at a time.
set late {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $mean - [pin_arrival [$inst findITerm A_CLK]] < $::flow(sram_lead_floor)} {
    lappend late $inst
  }
}

# With every SRAM in the band, the routed database passes on as it is
if {[llength $late] == 0} {
  puts "ECO: every SRAM clock leads by $::flow(sram_lead_floor) ns or more, nothing to change"
  file copy -force $::build/$::env(ECO_INPUT).odb $::build/$::env(ECO_OUTPUT).odb
  exit
}

global_route -start_incremental
remove_fillers
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}
set removed 0
set inserted 0
foreach inst $late {
  set pin [$inst findITerm A_CLK]
  set before [expr {$mean - [pin_arrival $pin]}]
  set leaf [clock_driver [$pin getNet]]
  set leaf_input [$leaf findITerm A]

  # Take out the delay cells
  set cells {}
  while {1} {
    set driver [clock_driver [$leaf_input getNet]]
    if {$driver == "" || ![string match clkdly_* [$driver getName]]} {
      break
    }
    set delay_net [$leaf_input getNet]
    set upper [[$driver findITerm A] getNet]
    $leaf_input disconnect
    $leaf_input connect $upper
    lappend cells [[$driver getMaster] getName]
    odb::dbInst_destroy $driver
    if {[llength [$delay_net getITerms]] == 0} {
      odb::dbNet_destroy $delay_net
    }
    incr removed
  }
  set bare [expr {$mean - [pin_arrival $pin]}]

  # Add buffers ahead of the SRAM's own clock buffer while the lead stays in the band
  set lead $bare
  set buffers 0
  set master [[ord::get_db] findMaster $::flow(sram_lead_buffer)]
  while {$lead > $::flow(sram_lead_target) && $buffers < 4} {
    set net [$leaf_input getNet]
    set name "clklead_[string map {. _ [ _ ] _ \\ ""} [plain_name $inst]]_$buffers"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setOrient [$leaf getOrient]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    $leaf_input disconnect
    $leaf_input connect $new_net
    set now [expr {$mean - [pin_arrival $pin]}]
    if {$now < $::flow(sram_lead_low)} {
      $leaf_input disconnect
      $leaf_input connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $new_net
      break
    }
    set lead $now
    incr buffers
    incr inserted
  }
  puts [format "  %s lead %.3f ns, %.3f without the delay cells (%s), %.3f with %d buffers (estimated), input slack %.3f ns" \
    [plain_name $inst] $before $bare [expr {[llength $cells] ? [join $cells ,] : "none"}] $lead $buffers \
    [sram_input_slack $inst]]
}
puts "ECO: $removed clock delay cells taken out, $inserted buffers put in"
join_new_cells_to_regions
connect_supplies

# Legalize the new buffers alone
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_$::env(ECO_OUTPUT).rpt
report_worst_slack -max
report_worst_slack -min

# Route the changed clock nets with every other routed wire put back
route_changed_nets {}
set violations [check_antennas -report_file $::env(REPORTS)/antennas_$::env(ECO_OUTPUT).rpt]
if {$violations != 0} {
  error "$violations antenna nets on the new routes"
}
save_stage $::env(ECO_OUTPUT)
