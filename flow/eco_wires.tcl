# Routed wires kept through the ECO

# Pins of a net: each cell pin with its master, place and orientation, and each port
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

# Copy every routed signal wire aside, detached from its net, with the net's
# pins. Call this straight after load_stage, before extract_parasitics. The
# extraction rewrites every wire in place (odb::orderWires): it drops the
# router's patches, and the router misreads the new form wherever a turn runs
# into a point with an explicit extension (DRT-1010).
proc keep_routed_wires {} {
  set block [block]
  set holder [odb::dbNet_create $block eco_wire_holder]
  set ::kept_wires {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] == "NULL"} {
      continue
    }
    set copy [odb::dbWire_create $holder]
    $copy append [$net getWire]
    $copy detach
    dict set ::kept_wires [$net getName] [list [net_pins $net] $copy]
  }
  odb::dbNet_destroy $holder
  puts "ECO: the routed wires of [dict size $::kept_wires] nets kept aside"
}

# Read a wire's opcodes into a list of {opcode x y}
proc wire_opcodes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set opcodes {}
  while 1 {
    set opcode [$decoder next]
    if {$opcode == 4} {
      lappend opcodes [list 4 {*}[$decoder getPoint]]
    } elseif {$opcode == 5} {
      lappend opcodes [list 5 {*}[lrange [$decoder getPoint_ext] 0 1]]
    } else {
      lappend opcodes [list $opcode 0 0]
    }
    if {$opcode == 12} {
      break
    }
  }
  rename $decoder ""
  return $opcodes
}

# Walk a wire as the detailed router's reader does (io::Parser::updateNetRouting)
# and tell whether a segment comes out with both ends apart in x and y. The
# reader ends a segment at a turn only when the next opcode is a plain POINT
# (4), so a turn into an extended point (POINT_EXT, 5) runs on into one diagonal
# segment. Opcodes 0 to 3 start a path, 6 and 7 are vias, 12 ends the wire.
proc misread_wire {wire} {
  set opcodes [wire_opcodes $wire]
  set index 0
  set opcode [lindex $opcodes 0 0]
  set turn 0
  lassign {-1 -1 -1 -1 -1 -1} begin_x begin_y end_x end_y next_x next_y
  while {$opcode != 12} {
    set has_begin $turn
    if {$turn} {
      set begin_x $end_x
      set begin_y $end_y
    }
    set has_end 0
    set turn 0
    set path_end 0
    while {!$path_end} {
      lassign [lindex $opcodes $index] opcode x y
      if {$opcode == 6 || $opcode == 7} {
        if {!$has_begin} {
          lassign [list $next_x $next_y 1] begin_x begin_y has_begin
        }
      } elseif {$opcode == 4 || $opcode == 5} {
        if {!$has_begin} {
          lassign [list $x $y 1] begin_x begin_y has_begin
        } else {
          lassign [list $x $y 1] end_x end_y has_end
        }
      }
      incr index
      set opcode [lindex $opcodes $index 0]
      if {$opcode == 4 && $has_end} {
        set turn [expr {($begin_x == $end_x) != ($end_x == [lindex $opcodes $index 1])}]
      }
      if {$opcode <= 3 || $opcode == 6 || $opcode == 7 || $opcode == 12 || $turn} {
        if {$has_end} {
          lassign [list $end_x $end_y] next_x next_y
        } else {
          lassign [list $begin_x $begin_y] next_x next_y
        }
        set path_end 1
      }
    }
    if {$has_end && $begin_x != $end_x && $begin_y != $end_y} {
      return 1
    }
  }
  return 0
}

# Take up every signal wire, reordered by the extraction, so that the kept
# copies can take their place
proc take_up_wires {} {
  set taken 0
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "ECO: the wires of $taken nets taken up"
}

# Give every routed net its kept wire back, unless it is listed in touched or
# the ECO changed it: a pin added or removed, or its cell resized or moved.
# Do this after the fill, straight before detailed_route, so that no later
# step can reorder the kept wires.
proc restore_kept_wires {touched} {
  set block [block]
  set restored 0
  set dropped 0
  set touched_names [lsort -unique $touched]
  dict for {name entry} $::kept_wires {
    lassign $entry pins copy
    set net [$block findNet $name]
    if {$net != "NULL" && [lsearch -sorted -exact $touched_names $name] < 0 && $pins == [net_pins $net]} {
      $copy attach $net
      incr restored
    } else {
      odb::dbWire_destroy $copy
      incr dropped
    }
  }
  set ::kept_wires {}
  puts "ECO: kept wires of $restored nets put back, $dropped changed or removed nets left to route"
}

# Take up every wire that the router would misread. With the kept wires back
# none should be left, so each one is named.
proc take_up_misread_wires {} {
  set misread 0
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] == "NULL" || ![misread_wire [$net getWire]]} {
      continue
    }
    puts "ECO: wire of [$net getName] would be misread, taken up"
    odb::dbWire_destroy [$net getWire]
    incr misread
  }
  puts "ECO: $misread wires would be misread"
}

# Route the changed nets in detail, keeping every other routed wire. This
# replaces the step of eco.tcl that took up every signal wire for good.
proc route_changed_nets {touched} {
  set start [clock seconds]
  take_up_wires

  # Fill the rows again, without decap cells
  filler_placement $::flow(fill_cells)
  join_new_cells_to_regions
  connect_supplies

  # Put the kept wires back and check every wire as the router will read it
  restore_kept_wires $touched
  take_up_misread_wires
  puts "ECO: wires prepared in [expr {[clock seconds] - $start}] s"

  # Route
  set start [clock seconds]
  detailed_route -output_drc $::env(REPORTS)/$::env(ECO_OUTPUT)_drc.rpt -or_seed 1 \
    -droute_end_iter $::flow(route_iterations) -drc_report_iter_step 10 -verbose 1
  puts "ECO: detailed route took [expr {[clock seconds] - $start}] s"
}
