# Netlist change on a routed database

# The state of the change
set ::patch_cells {}
set ::patch_nets {}
set ::patch_registers {}
set ::patch_rewired {}
# Farthest that a new register may sit from an existing clock leaf's buffer, in um
set ::patch_leaf_reach 60.0
# A new cell takes a place where at least this share of the rows around it, over
# this many um on each side, is fill
set ::patch_fill_share 0.5
set ::patch_fill_window 10.0
# Cost of a place, in um of distance, for each routed Metal1 or Metal2 shape over it
set ::patch_wire_cost 15.0

# Register cell by its name in the RTL, as synthesis puts it ahead of the cell type
proc register_cell {name} {
  if {![info exists ::register_cells]} {
    set ::register_cells {}
    foreach inst [[block] getInsts] {
      set plain [plain_name $inst]
      set end [string first "\$_" $plain]
      if {$end > 0 && [$inst findITerm CLK] != "NULL"} {
        dict set ::register_cells [string range $plain 0 [expr {$end - 1}]] $inst
      }
    }
  }
  if {![dict exists $::register_cells $name]} {
    error "no register $name"
  }
  return [dict get $::register_cells $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc q {name} {
  return [pin_net [register_cell $name] Q]
}

# Net that an input port drives inside the block, after its port buffer
proc port {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm == "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    return [pin_net [lindex $loads 0] X]
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create [block] $name]
  lappend ::patch_nets $net
  return $net
}

# Add a cell; pins maps each input pin to a net, and the output gets a new net
proc gate {master name pins} {
  set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $::patch_prefix$name]
  if {$cell == "NULL"} {
    error "cannot make $name of $master"
  }
  foreach {pin net} $pins {
    [$cell findITerm $pin] connect $net
  }
  set net [new_net $::patch_prefix${name}_out]
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  add_to_region $cell aon
  lappend ::patch_cells $cell
  return $net
}

# Put a rectifying gate between a register's old next-state net and its D pin
proc rectify {name master pins_of_old} {
  set register [register_cell $name]
  set d [$register findITerm D]
  set old [pin_net $register D]
  set resolved {}
  foreach {pin net} $pins_of_old {
    lappend resolved $pin [expr {$net == "OLD" ? $old : $net}]
  }
  set tag [string map {. _ [ _ ] ""} $name]
  set new [gate $master ${tag}_next $resolved]
  $d disconnect
  $d connect $new
  lappend ::patch_rewired $name
}

# Add a scan register, named as synthesis names it. Its clock, reset and scan
# enable come once it is placed (connect_patch_registers).
proc register {name type net_name d} {
  set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
  set cell [odb::dbInst_create [block] $master "$name\$_${type}_"]
  [$cell findITerm D] connect $d
  set net [[block] findNet $net_name]
  if {$net == "NULL"} {
    set net [new_net $net_name]
  }
  [$cell findITerm Q] connect $net
  add_to_region $cell aon
  lappend ::patch_cells $cell
  lappend ::patch_registers $cell
  return $net
}

# Cell that drives a net of the patch
proc gate_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] $iterm]
    }
  }
  error "[$net getName] has no driver"
}

# Drive a net that a register already reads, and drop the gate's own net
proc move_output {cell net} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      set own [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      set ::patch_nets [lsearch -all -inline -not -exact $::patch_nets $own]
      odb::dbNet_destroy $own
    }
  }
}

# Give each new register the reset and scan enable of its clock's registers
# nearby, on a net with room under the fanout limit of 8. The registers of each
# clock share one clock leaf: an existing one with room for all of them, or
# else a new leaf buffer beside the nearest leaf, on that leaf's own parent net.
# They share one reset net and one scan enable net too where one has room for
# all, so that the change touches as few routed nets as it can.
proc connect_patch_registers {} {
  foreach prefixes {{u_registers. u_ahb_slave.} {u_pixel_bridge. u_output_stage.}} {
    set cells {}
    foreach cell $::patch_registers {
      if {[string match [lindex $prefixes 0]* [plain_name $cell]]} {
        lappend cells $cell
      }
    }
    set leaf [clock_leaf_for $cells $prefixes]
    foreach pin {RESET_B SCE} {
      dict set shared $pin [nearest_free_net [lindex $cells 0] $pin $prefixes [llength $cells] 0]
    }
    foreach cell $cells {
      [$cell findITerm CLK] connect $leaf
      foreach pin {RESET_B SCE} {
        set net [dict get $shared $pin]
        if {$net == ""} {
          set net [nearest_free_net $cell $pin $prefixes 1]
        }
        [$cell findITerm $pin] connect $net
        puts "ECO: [plain_name $cell] $pin on [$net getName], now [input_count $net] loads"
      }
    }
    puts "ECO: [llength $cells] registers clocked by [$leaf getName], now [input_count $leaf] loads"
  }
}

proc clock_leaf_for {cells prefixes} {
  set first [lindex $cells 0]
  set leaf [nearest_free_net $first CLK $prefixes [llength $cells]]
  if {$leaf != ""} {
    lassign [gate_cell $leaf] driver
    lassign [$driver getLocation] dx dy
    lassign [$first getLocation] x y
    if {abs($dx - $x) + abs($dy - $y) < [dbu $::patch_leaf_reach]} {
      return $leaf
    }
  }
  set sibling [gate_cell [nearest_free_net $first CLK $prefixes 0]]
  lassign $sibling buffer
  set parent [pin_net $buffer A]
  if {[input_count $parent] >= 8} {
    error "the parent net [$parent getName] of [$buffer getName] has no room for another leaf"
  }
  set name ${::patch_prefix}clock_leaf_[string map {. ""} [lindex $prefixes 0]]
  set cell [odb::dbInst_create [block] [$buffer getMaster] $name]
  [$cell findITerm A] connect $parent
  set leaf [new_net ${name}_out]
  [$cell findITerm X] connect $leaf
  $leaf setSigType CLOCK
  $cell setLocation {*}[$first getLocation]
  $cell setPlacementStatus PLACED
  add_to_region $cell aon
  lappend ::patch_cells $cell
  puts "ECO: new clock leaf buffer $name ([[$buffer getMaster] getName]) on [$parent getName] beside [$buffer getName]"
  return $leaf
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Nearest net on a pin of the clock's registers that has room for more loads.
# With room 0 any such net will do. Without a net, fail unless required is 0.
proc nearest_free_net {cell pin prefixes room {required 1}} {
  lassign [$cell getLocation] x y
  set best ""
  set best_distance 1e18
  set seen {}
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $::patch_cells $inst] >= 0 || ![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
      continue
    }
    set name [plain_name $inst]
    if {![string match [lindex $prefixes 0]* $name] && ![string match [lindex $prefixes 1]* $name]} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net == "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lassign [gate_cell $net] driver
    if {[string match sg13g2_tie* [[$driver getMaster] getName]] || [input_count $net] + $room > 8} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == "" && $pin != "CLK" && $required} {
    error "no $pin net with room near [plain_name $cell]"
  }
  return $best
}

# Scan: string the new registers of each clock into a chain of that clock and
# domain, between a register and the next one in the chain nearby
proc stitch_patch_registers {} {
  foreach prefix {u_registers u_pixel_bridge} {
    set chain {}
    foreach cell $::patch_registers {
      if {[string match $prefix.* [plain_name $cell]]} {
        lappend chain $cell
      }
    }
    # Keep each synchronizer's first stage ahead of its second, and go in ahead
    # of the nearest register of the same clock whose scan input comes from
    # another register
    set chain [lsort -command compare_stage $chain]
    set reference [nearest_chain_register [lindex $chain 0] [list $prefix. [expr {$prefix == "u_registers" ?
      "u_ahb_slave." : "u_output_stage."}]]]
    set like [plain_name $reference]
    set scan_in [[$reference findITerm SCD] getNet]
    set previous $scan_in
    foreach cell $chain {
      [$cell findITerm SCD] connect $previous
      set previous [pin_net $cell Q]
    }
    [$reference findITerm SCD] disconnect
    [$reference findITerm SCD] connect $previous
    puts "ECO: [llength $chain] registers stitched ahead of $like: [join [lmap cell $chain {plain_name $cell}] {, }]"
  }
}

proc nearest_chain_register {cell prefixes} {
  lassign [$cell getLocation] x y
  set best ""
  set best_distance 1e18
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $::patch_cells $inst] >= 0 || ![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
      continue
    }
    set name [plain_name $inst]
    if {![string match [lindex $prefixes 0]* $name] && ![string match [lindex $prefixes 1]* $name]} {
      continue
    }
    set net [[$inst findITerm SCD] getNet]
    if {$net == "NULL"} {
      continue
    }
    lassign [gate_cell $net] driver
    if {![string match sg13g2_sdfrbpq_* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "no chain register near [plain_name $cell]"
  }
  return $best
}

proc compare_stage {a b} {
  set rank {stage1 1 data_out 2}
  set rank_a 3
  set rank_b 3
  foreach {word value} $rank {
    if {[string match *.$word* [plain_name $a]]} { set rank_a $value }
    if {[string match *.$word* [plain_name $b]]} { set rank_b $value }
  }
  if {$rank_a != $rank_b} {
    return [expr {$rank_a - $rank_b}]
  }
  return [string compare [plain_name $a] [plain_name $b]]
}

# Hold the patch to the netlist difference: it must rewire exactly the
# registers whose next state changes and add exactly the new registers
proc check_patch_against_diff {folder} {
  foreach {file made what} [list changed.txt [lsort $::patch_rewired] "registers whose next state changes" \
      added.txt [lsort [lmap cell $::patch_registers {lindex [split [plain_name $cell] \$] 0}]] "registers added"] {
    set handle [open $folder/$file]
    set listed [lsort [split [string trim [read $handle]] "\n"]]
    close $handle
    if {$listed != $made} {
      error "the patch's $what ($made) differ from the netlist difference ($listed)"
    }
    puts "ECO: [llength $made] $what, as the netlist difference lists them"
  }
}

proc report_patch {} {
  set counts {}
  foreach cell $::patch_cells {
    dict incr counts [[$cell getMaster] getName]
  }
  puts "ECO: [llength $::patch_cells] cells added, [llength $::patch_registers] of them registers"
  dict for {master count} $counts {
    puts [format "  %-20s %d" $master $count]
  }
  puts "ECO: D pins rewired: [join $::patch_rewired {, }]"
}

# Start each new cell at the mean place of the cells that it joins, over a few
# rounds since new cells join each other, then take out the fill where it lands
proc place_patch_cells {} {
  set waiting $::patch_cells
  while {[llength $waiting] > 0} {
    set next {}
    foreach cell $waiting {
      set place [anchor_place $cell]
      if {$place == ""} {
        lappend next $cell
      } else {
        $cell setLocation {*}$place
        $cell setPlacementStatus PLACED
      }
    }
    if {[llength $next] == [llength $waiting]} {
      error "[llength $next] new cells join no placed cell"
    }
    set waiting $next
  }
  for {set round 0} {$round < 4} {incr round} {
    foreach cell $::patch_cells {
      $cell setLocation {*}[anchor_place $cell]
    }
  }
}

# Put each new cell on the fill nearest to its start place: a run of abutting
# fill cells in one row of the aon region that is wide enough, at a site of
# that row, where at least half of the rows around it is fill. Only the fill
# under the cell is taken out; the rest of the run stays, and the gaps are
# filled again before routing. In the first trial the new cells took the
# nearest free sites among the AHB registers, and the router moved 38 to 60
# nets within 25 um of them to reach the new pins.
proc legalize_patch_cells {} {
  set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
  set blocked [blocked_rows]
  set fills {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] == "CORE_SPACER" && [$inst getRegion] != "NULL"
        && [[$inst getRegion] getName] == "aon"} {
      lassign [$inst getLocation] x y
      dict lappend fills $y [list $x [[$inst getMaster] getWidth] $inst]
    }
  }
  set removed 0
  foreach cell [lsort -command compare_width $::patch_cells] {
    lassign [$cell getLocation] ax ay
    set width [[$cell getMaster] getWidth]
    set best ""
    set best_distance 1e18
    foreach y [lsort -command [list compare_from $ay] [dict keys $fills]] {
      set row [dict get $fills $y]
      if {abs($y - $ay) >= $best_distance || abs($y - $ay) > [dbu 200.0]} {
        break
      }
      set run_start -1
      set run_end -1
      foreach fill [lsort -integer -index 0 $row] {
        lassign $fill x fill_width
        if {$x != $run_end} {
          set run_start $x
        }
        set run_end [expr {$x + $fill_width}]
        if {$run_end - $run_start < $width} {
          continue
        }
        # Nearest site of the run to the start place
        set place [expr {min(max($ax, $run_start), $run_end - $width)}]
        set place [expr {$run_start + (($place - $run_start) / $site_width) * $site_width}]
        set distance [expr {abs($place - $ax) + abs($y - $ay)}]
        if {$distance >= $best_distance || [fill_share $fills $place $y $width] < $::patch_fill_share} {
          continue
        }
        set distance [expr {$distance + [dbu $::patch_wire_cost] * [wired_over $blocked $place $y $width]}]
        if {$distance < $best_distance} {
          set best [list $place $y]
          set best_distance $distance
        }
      }
    }
    if {$best == ""} {
      error "no free sites for [$cell getName]"
    }
    lassign $best x y
    set row [dict get $fills $y]
    set kept {}
    set orient ""
    foreach fill $row {
      lassign $fill fx fill_width inst
      if {$fx < $x + $width && $fx + $fill_width > $x} {
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        incr removed
      } else {
        lappend kept $fill
      }
    }
    dict set fills $y $kept
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  puts "ECO: [llength $::patch_cells] new cells put on fill, $removed fill cells taken out"
}

# Share of fill in the rows from one below to one above a place, over
# patch_fill_window um on each side
proc fill_share {fills x y width} {
  set window [dbu $::patch_fill_window]
  set low [expr {$x - $window}]
  set high [expr {$x + $width + $window}]
  set height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set covered 0
  foreach row_y [list [expr {$y - $height}] $y [expr {$y + $height}]] {
    if {![dict exists $fills $row_y]} {
      continue
    }
    foreach fill [dict get $fills $row_y] {
      lassign $fill fx fill_width
      incr covered [expr {max(0, min($fx + $fill_width, $high) - max($fx, $low))}]
    }
  }
  return [expr {double($covered) / (3 * ($high - $low))}]
}

# Spans of each row that a routed Metal1 or Metal2 wire, via or patch covers.
# A new cell goes where none does, so that the router reaches its pins without
# moving a routed net; in the first trials the router met them there.
proc blocked_rows {} {
  set row [lindex [[block] getRows] 0]
  set ::row_origin [lindex [$row getOrigin] 1]
  set ::row_height [[$row getSite] getHeight]
  set xs {}
  set ys {}
  foreach cell $::patch_cells {
    lassign [$cell getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set reach [dbu 150.0]
  set window [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
  set blocked {}
  set boxes 0
  dict for {name entry} $::kept_wires {
    lassign $entry pins copy
    set near 0
    foreach pin $pins {
      if {[llength $pin] > 1} {
        lassign [lindex $pin 3] x y
        if {[box_in_window [list $x $y $x $y] $window]} {
          set near 1
          break
        }
      }
    }
    if {!$near && [llength $pins] < 20} {
      continue
    }
    foreach box [low_wire_boxes $copy] {
      if {[box_in_window $box $window]} {
        set blocked [add_blocked $blocked $box]
        incr boxes
      }
    }
  }
  dict for {name patches} $::wire_patches {
    foreach patch $patches {
      lassign $patch layer x0 y0 x1 y1
      if {$layer in {Metal1 Metal2} && [box_in_window [list $x0 $y0 $x1 $y1] $window]} {
        set blocked [add_blocked $blocked [list $x0 $y0 $x1 $y1]]
        incr boxes
      }
    }
  }
  puts "ECO: $boxes Metal1 and Metal2 shapes of routed nets near the new cells"
  return $blocked
}

proc box_in_window {box window} {
  lassign $box x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  return [expr {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1}]
}

proc add_blocked {blocked box} {
  lassign $box x0 y0 x1 y1
  set first [expr {($y0 - $::row_origin) / $::row_height}]
  set last [expr {($y1 - 1 - $::row_origin) / $::row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend blocked $index [list $x0 $x1]
  }
  return $blocked
}

# Number of routed shapes over a place
proc wired_over {blocked x y width} {
  set index [expr {($y - $::row_origin) / $::row_height}]
  if {![dict exists $blocked $index]} {
    return 0
  }
  set count 0
  foreach span [dict get $blocked $index] {
    lassign $span x0 x1
    if {$x0 < $x + $width && $x1 > $x} {
      incr count
    }
  }
  return $count
}

# Boxes of a wire's Metal1 and Metal2 segments and of its vias from Metal1 and
# Metal2, each via taken as a square of the wider layer's width
proc low_wire_boxes {wire} {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point ""
  while 1 {
    set opcode [$decoder next]
    if {$opcode <= 3} {
      set layer [[$decoder getLayer] getName]
      set point ""
    } elseif {$opcode == 4 || $opcode == 5} {
      lassign [lrange [expr {$opcode == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1] x y
      if {$point != "" && $layer in {Metal1 Metal2}} {
        lassign $point px py
        lappend boxes [list [expr {min($px, $x) - 200}] [expr {min($py, $y) - 200}] [expr {max($px, $x) + 200}] \
          [expr {max($py, $y) + 200}]]
      }
      set point [list $x $y]
    } elseif {$opcode == 6 || $opcode == 7} {
      lassign $point x y
      set via_layer [[$decoder getLayer] getName]
      if {$layer in {Metal1 Metal2} || $via_layer in {Metal1 Metal2}} {
        lappend boxes [list [expr {$x - 200}] [expr {$y - 200}] [expr {$x + 200}] [expr {$y + 200}]]
      }
      set layer $via_layer
    } elseif {$opcode == 12} {
      break
    }
  }
  rename $decoder ""
  return $boxes
}

proc compare_from {origin a b} {
  return [expr {abs($a - $origin) - abs($b - $origin)}]
}

# Widest cells first, so that they find a run before the small ones split it
proc compare_width {a b} {
  return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
}

proc anchor_place {cell} {
  # A gate that feeds a start register's D pin alone goes beside that register
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] == "D"
          && [lsearch -exact $::patch_cells [[lindex $loads 0] getInst]] < 0} {
        return [[[lindex $loads 0] getInst] getLocation]
      }
    }
  }
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net == "NULL" || [$net isSpecial] || $pin in {CLK RESET_B SCE SCD}} {
      continue
    }
    # A synchronizer's first stage goes to the clock that reads it
    if {$pin == "D" && [string match *.stage1* [plain_name $cell]]} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst == $cell || [$inst getPlacementStatus] == "NONE"} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc report_patch_places {} {
  foreach cell $::patch_cells {
    lassign [$cell getLocation] x y
    puts [format "  %-60s %-16s %9.3f %9.3f" [plain_name $cell] [[$cell getMaster] getName] [microns $x] [microns $y]]
  }
}
