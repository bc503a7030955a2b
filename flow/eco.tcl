# Timing and antenna ECO on the routed database of wrasse_pmv

source [file join [file dirname [info script]] common.tcl]
read_settings route cts eco

set ::clock_tree_built 1
# A round reads the detailed route, or the round before it (ECO_INPUT), and
# writes ECO_OUTPUT
load_stage $::build/$::env(ECO_INPUT).odb
set block [block]
set_routing_layers -signal $::flow(min_signal_layer)-$::flow(max_signal_layer)

# Keep a copy of every routed wire before the extraction reorders them
source [file join [file dirname [info script]] eco_wires.tcl]
keep_routed_wires

# Extract the routes and scale the capacitance to each corner. The kit's
# extraction rules are nominal, and the corners take the spread of its other
# rule sets.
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

# Note every cell's master, place and pin connections before the repair
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net == "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

# Worst setup slack at an SRAM's inputs, and at the registers that its outputs
# feed
proc sram_slacks {inst} {
  set inputs 1e9
  set outputs 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [[$iterm getMTerm] getName] == "A_CLK"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set slack [get_property [sta_pin $iterm] slack_max]
      if {[string is double -strict $slack]} {
        set inputs [expr {min($inputs, $slack)}]
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set slack [get_property [sta_pin $load] slack_max]
          if {[string is double -strict $slack]} {
            set outputs [expr {min($outputs, $slack)}]
          }
        }
      }
    }
  }
  return [list $inputs $outputs]
}

# Delay an SRAM's clock where its inputs have less slack than the registers
# that its outputs feed, by delay cells ahead of its own clock buffer, until
# the two slacks meet or the output side keeps only its margin. The output
# paths are an SRAM access and a short wire, which repair cannot shorten, while
# repair can still size the input paths. The tree led some SRAM clocks for their read data while
# the placed estimates allowed it, and after routing the address and enable
# paths from the point register to the far banks bind instead.
proc delay_sram_clocks {} {
  set block [block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [sram_slacks $inst] inputs outputs
    set want [expr {min(($outputs - $inputs) / 2.0, $outputs - $::flow(sram_output_margin))}]
    # Keep at least the planned band's low end of lead
    if {[dict exists $::sram_leads [$inst getName]]} {
      set want [expr {min($want, [dict get $::sram_leads [$inst getName]] - $::flow(sram_lead_low))}]
    }
    set pin [$inst findITerm A_CLK]
    set start [pin_arrival $pin]
    set added 0.0
    set cells {}
    set leaf_input ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_input [[$iterm getInst] findITerm A]
      }
    }
    while {$leaf_input != "" && $want - $added > $::flow(sram_skew_step) && [llength $cells] < 4} {
      set placed 0
      foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1} {
        set net [$leaf_input getNet]
        set leaf [$leaf_input getInst]
        set name "clkdly_$::env(ECO_OUTPUT)_[string map {. _ [ _ ] _ \\ ""} [plain_name $inst]]_[llength $cells]"
        set master [[ord::get_db] findMaster $cell]
        set delay [odb::dbInst_create $block $master $name]
        $delay setLocation {*}[$leaf getLocation]
        $delay setOrient [$leaf getOrient]
        $delay setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block ${name}_net]
        [$delay findITerm A] connect $net
        [$delay findITerm X] connect $new_net
        $leaf_input disconnect
        $leaf_input connect $new_net
        set now [expr {[pin_arrival $pin] - $start}]
        if {$now > $added && $now <= $want + $::flow(sram_skew_step)} {
          set added $now
          lappend cells $cell
          set placed 1
          break
        }
        # Too long, or no later at all: take the cell out again
        $leaf_input disconnect
        $leaf_input connect $net
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $new_net
      }
      if {!$placed} {
        break
      }
    }
    lassign [sram_slacks $inst] after_inputs after_outputs
    puts [format "  %s slack in %.3f out %.3f, clock %+.3f ns by %s: in %.3f out %.3f" [plain_name $inst] $inputs $outputs \
      $added [expr {[llength $cells] ? [join $cells ,] : "nothing"}] $after_inputs $after_outputs]
  }
}
# Bring each SRAM clock that arrives less than sram_lead_low before the mean
# of the switched registers back into the planned lead, on the extracted
# routes. The tree's lead step judges the SRAM clock nets on the placement's
# estimate, and the routed clock nets of run 3f came 0.1 to 0.24 ns later than
# it read, so three window banks were clocked after the registers. As in the
# tree's step, the SRAM's own clock buffer moves up the switched tree one
# buffer at a time, while the input slack covers the step and the lead stays
# within sram_lead_high. The setup repair that follows works on the extracted
# routes, so the step may take the input slack down to
# eco_sram_input_margin. A tree buffer left without loads is removed.
proc advance_sram_clocks {} {
  report_clock_latencies "on the extracted routes"
  set mean [dict get $::clock_means "clk_pix sw"]

  # Take the latest SRAM first, since the tree buffers above take at most
  # clock_cluster_size loads
  set srams {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams [list $inst [expr {$mean - [pin_arrival [$inst findITerm A_CLK]]}]]
    }
  }
  foreach entry [lsort -real -index 1 $srams] {
    lassign $entry inst before
    set pin [$inst findITerm A_CLK]
    set lead $before
    set moves 0
    set leaf [clock_driver [$pin getNet]]
    while {$lead < $::flow(sram_lead_low) && $leaf != ""} {
      set input [$leaf findITerm A]
      set net [$input getNet]
      set driver [clock_driver $net]
      if {$driver == "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set upper_input [$driver findITerm A]
      set upper [$upper_input getNet]
      set step [expr {[pin_arrival $input] - [pin_arrival $upper_input]}]
      lassign [sram_slacks $inst] inputs outputs
      if {$lead + $step > $::flow(sram_lead_high) || $step > $inputs - $::flow(eco_sram_input_margin)
          || [input_loads $upper] >= $::flow(clock_cluster_size)} {
        break
      }
      $input disconnect
      $input connect $upper
      incr moves
      if {[input_loads $net] == 0} {
        $upper_input disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
      set lead [expr {$lead + $step}]
    }
    puts [format "  %s lead %.3f -> %.3f ns (estimated from the arrivals before), buffer %d levels up" \
      [plain_name $inst] $before $lead $moves]
    dict set ::sram_leads [$inst getName] $lead
  }
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_loads {net} {
  return [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
}

# Open an incremental global route, so that every net that the ECO makes or
# changes gets a guide
global_route -start_incremental

puts "SRAM clocks led into the planned band"
set ::sram_leads {}
advance_sram_clocks
puts "SRAM clocks balanced between input and output slack"
delay_sram_clocks
join_new_cells_to_regions
connect_supplies

# Take the fill out, so that diodes and repair cells find room
remove_fillers

# Put diodes on the nets whose routes come near the antenna rule, judged on the
# routes themselves, with a wider margin than at global route, since the nets
# that the ECO changes are routed again. Diodes alone, since a jumper changes
# no pin and the kept wire would come back without it.
check_antennas -report_file $::env(REPORTS)/antennas_$::env(ECO_OUTPUT)_before.rpt
repair_antennas_in_regions -ratio_margin $::flow(eco_antenna_margin) -diode_only

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Estimate every net from the placement, and read the extraction over it,
# right before the repairs. A net that the repairs make then has a wire from
# its placement; with the extraction alone it had none, and in release run 4
# the first round split broadcast nets on zero-wire timing and left -0.798 ns.
# The estimate must follow the edits above, or the repair stops on EST-0104.
estimate_parasitics -placement
foreach {corner scale} $::flow(corner_capacitance) {
  read_spef -corner $corner $::build/$::env(ECO_OUTPUT)_$corner.spef
}

# Repair on the extracted routes
set_max_transition $::flow(max_transition) [current_design]
repair_design -slew_margin $::flow(eco_slew_margin) -cap_margin $::flow(eco_slew_margin)
repair_timing -setup -setup_margin $::flow(eco_setup_margin) -skip_last_gasp -skip_gate_cloning
repair_timing -hold -hold_margin $::flow(hold_margin) -skip_gate_cloning
repair_design -slew_margin $::flow(eco_slew_margin) -cap_margin $::flow(eco_slew_margin)
join_new_cells_to_regions
connect_supplies

# Legalize only the new and resized cells. The others stay where they are,
# held as LOCKED while the placer runs.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] != [cell_state $inst]} {
    incr changed
  }
}
puts "ECO: $changed cells new, resized, moved or reconnected"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_$::env(ECO_OUTPUT).rpt

# Repair slew, capacitance and fanout once more on the placement estimate of
# every net. The repairs above time the nets that they make or change without
# their wires, since those have no extraction yet, and in the second pass that
# left buf_1 fanout buffers driving 0.2 pF to the window banks' data pins at
# 1.9 ns of slew after routing. The global routes serve no estimate here: some
# no longer reach every pin of a repaired net (RSZ-0074).
global_route -start_incremental
estimate_parasitics -placement
set_max_transition $::flow(max_transition) [current_design]
repair_design -slew_margin $::flow(eco_slew_margin) -cap_margin $::flow(eco_slew_margin)
join_new_cells_to_regions
connect_supplies
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && [dict exists $before [$inst getName]]
      && [lindex [dict get $before [$inst getName]] 0] == [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_$::env(ECO_OUTPUT)_design.rpt
report_worst_slack -max
report_worst_slack -min

# Route the nets that the ECO changed and those whose kept wire the router
# would misread, with every other routed wire put back as it was
route_changed_nets {}

# Repair the antennas of the routes just made. The diodes above are judged on
# the routes from before the repairs, so a net that the repairs make is routed
# here unjudged: in run 6 a fanout buffer of round 2 got a Metal4 route at a
# ratio of 200.37. The repair works on the detailed routes, takes up only the
# wires of the nets that get a diode, and the router then routes those again.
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
  # The repair legalizes the diodes alone; a cell that moved anyway loses the
  # wires of its nets, so that the router joins its pins again
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] != [$inst getLocation]} {
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  puts "ECO: $moved cells moved by the antenna repair"
  filler_placement $::flow(fill_cells)
  join_new_cells_to_regions
  connect_supplies
  set start [clock seconds]
  detailed_route -output_drc $::env(REPORTS)/$::env(ECO_OUTPUT)_antenna_drc.rpt -or_seed 1 \
    -droute_end_iter $::flow(route_iterations) -drc_report_iter_step 10 -verbose 1
  puts "ECO: detailed route after the antenna repair took [expr {[clock seconds] - $start}] s"
}
check_antennas -report_file $::env(REPORTS)/antennas_$::env(ECO_OUTPUT).rpt
save_stage $::env(ECO_OUTPUT)
