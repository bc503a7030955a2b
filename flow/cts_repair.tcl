# Timing repair with the clock trees

source [file join [file dirname [info script]] common.tcl]
read_settings floorplan cts

# Read the constraints afresh with the trees built. Read again in the session
# that built the trees, they crash the timer in its port update.
set ::clock_tree_built 1
load_stage $::build/6_1_cts_tree.odb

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

# Worst setup slack at the SRAM's inputs, which the lead takes from
proc sram_input_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] != "A_CLK" && [$iterm getNet] != "NULL"} {
      set slack [get_property [sta_pin $iterm] slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# Lead each SRAM clock. Its own leaf buffer moves up the tree one buffer at a
# time, while that brings the SRAM's arrival nearer the lead before the mean
# arrival of the switched registers and the slack at the SRAM's inputs allows
# it. A buffer left without loads is removed.
proc lead_sram_clocks {lead} {
  set target [expr {[dict get $::clock_means "clk_pix sw"] - $lead}]
  puts [format "SRAM clock target arrival %.3f ns" $target]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm A_CLK]
    set before [pin_arrival $pin]
    set leaf [clock_driver [$pin getNet]]
    set moves 0
    while {$leaf != "" && [input_loads [$pin getNet]] == 1} {
      set input [$leaf findITerm A]
      set net [$input getNet]
      set driver [clock_driver $net]
      if {$driver == "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set upper_input [$driver findITerm A]
      set upper [$upper_input getNet]
      set now [pin_arrival $pin]
      set after [expr {$now - ([pin_arrival $input] - [pin_arrival $upper_input])}]
      set step [expr {$now - $after}]
      if {abs($after - $target) >= abs($now - $target) || $step > [sram_input_slack $inst] - $::flow(sram_lead_margin)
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
      estimate_parasitics -placement
    }
    puts [format "  %s clock %.3f -> %.3f ns, leaf buffer %d levels up" [plain_name $inst] $before [pin_arrival $pin] $moves]
  }
}
set_routing_layers -signal $::flow(min_signal_layer)-$::flow(max_signal_layer)

# Time the built trees, with port budgets from the mean arrival
estimate_parasitics -placement
report_clock_latencies "tree as built"

# Give each SRAM a clock buffer of its own beside its clock pin. The builder's
# macro tree drives three or four SRAMs from one leaf across the row.
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    set y [expr {[microns [$macro_box yMin]] - $::flow(macro_halo) - 2.0}]
  } else {
    set y [expr {[microns [$macro_box yMax]] + $::flow(macro_halo) + 2.0}]
  }
  set name [string map {. _ [ _ ] _ \\ ""} [plain_name $inst]]
  insert_buffer -net [[$pin getNet] getName] -load_pins [list [sta_pin $pin]] -buffer_cell $::flow(sram_clock_buffer) \
    -location [list $x $y] -buffer_name clkbuf_sram_$name -net_name clknet_sram_$name
}
join_new_cells_to_regions
connect_supplies
detailed_placement
estimate_parasitics -placement

# Repair slew and setup, so that the SRAM inputs show the slack that the lead
# can take
set_max_transition $::flow(max_transition) [current_design]
repair_design
repair_timing -setup -skip_last_gasp -skip_gate_cloning
join_new_cells_to_regions
connect_supplies
detailed_placement
estimate_parasitics -placement

# Lead the SRAM clocks, so that A_DOUT and the SRAM input hold gain the lead
# that the address path can give
lead_sram_clocks $::flow(sram_clock_lead)
estimate_parasitics -placement
report_clock_latencies "after the SRAM clock lead"

# Repair setup again, then hold at both corners, then the slews that they leave
repair_timing -setup -skip_last_gasp -skip_gate_cloning
repair_timing -hold -hold_margin $::flow(hold_margin) -skip_gate_cloning
repair_design
join_new_cells_to_regions
connect_supplies
detailed_placement

# Report timing with the trees
estimate_parasitics -placement
report_clock_slack
report_hold_slack
report_clock_latencies "after repair"
save_stage 6_cts
check_legal_placement
