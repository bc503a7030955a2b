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

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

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

# Take out the delay cells ahead of each SRAM clock that arrives after the
# switched registers. An ECO round times a delay cell on the extraction, where
# the new cell's input has no node on the driving net's wire, so the wire's
# delay to it drops out. In run 8 two cells estimated at 0.129 and 0.089 ns
# gave about 0.7 ns on the routes and left window banks 4 and 5 clocked 0.13
# and 0.18 ns after the registers, outside the lead band. The estimate below
# has the same gap, so it adds back the wire delay that the extraction gave
# the first delay cell's input.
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
set removed 0
foreach inst $late {
  set pin [$inst findITerm A_CLK]
  set before [expr {$mean - [pin_arrival $pin]}]
  set leaf [clock_driver [$pin getNet]]
  set leaf_input [$leaf findITerm A]
  set cells {}
  set wire 0.0
  while {1} {
    set driver [clock_driver [$leaf_input getNet]]
    if {$driver == "" || ![string match clkdly_* [$driver getName]]} {
      break
    }
    set delay_net [$leaf_input getNet]
    set driver_input [$driver findITerm A]
    set upper [$driver_input getNet]
    set wire [expr {[pin_arrival $driver_input] - [pin_arrival [driver_pin $upper]]}]
    $leaf_input disconnect
    $leaf_input connect $upper
    lappend cells [[$driver getMaster] getName]
    odb::dbInst_destroy $driver
    if {[llength [$delay_net getITerms]] == 0} {
      odb::dbNet_destroy $delay_net
    }
    incr removed
  }
  set after [expr {$mean - [pin_arrival $pin] - $wire}]
  puts [format "  %s lead %.3f -> %.3f ns (estimated, %.3f ns of wire to the first delay cell), delay cells taken out: %s, input slack %.3f ns" \
    [plain_name $inst] $before $after $wire [expr {[llength $cells] ? [join $cells ,] : "none"}] \
    [expr {[sram_input_slack $inst] + $wire}]]
}
puts "ECO: $removed clock delay cells taken out"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_$::env(ECO_OUTPUT).rpt
report_worst_slack -max
report_worst_slack -min

# Route the changed clock nets with every other routed wire put back
route_changed_nets {}

# Repair the antennas of the new routes as the rounds do, with diodes, and
# route the nets that get one
for {set pass 1} {$pass <= $::flow(eco_antenna_passes)} {incr pass} {
  set violations [check_antennas]
  if {$violations == 0} {
    break
  }
  puts "ECO: $violations antenna nets on the new routes, repair pass $pass"
  remove_fillers
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  repair_antennas_in_regions -ratio_margin $::flow(eco_antenna_margin) -diode_only
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] != [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  filler_placement $::flow(fill_cells)
  join_new_cells_to_regions
  connect_supplies
  detailed_route -output_drc $::env(REPORTS)/$::env(ECO_OUTPUT)_antenna_drc.rpt -or_seed 1 \
    -droute_end_iter $::flow(route_iterations) -drc_report_iter_step 10 -verbose 1
}
set violations [check_antennas -report_file $::env(REPORTS)/antennas_$::env(ECO_OUTPUT).rpt]
if {$violations != 0} {
  error "$violations antenna nets on the new routes after $::flow(eco_antenna_passes) repair passes"
}
save_stage $::env(ECO_OUTPUT)
