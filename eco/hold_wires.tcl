# Routed wires held as special wiring while the changed nets are routed

# The router moves neighbouring nets to make room for the new routes: in the
# first trials it moved 38 to 60 unchanged nets within 25 um of the new cells.
# It never moves special wiring, so each unchanged net is turned into special
# wiring of the same shapes while the router runs, and gets its own kept wire
# back afterwards.

# Width of a net's wires on a layer, from its non-default rule where it has one
proc wire_width {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule != "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule != "NULL"} {
      return [$layer_rule getWidth]
    }
  }
  return [$layer getWidth]
}

# Add a straight segment between two points, extended at each end
proc add_segment {swire layer width x0 y0 extension0 x1 y1 extension1} {
  set half [expr {$width / 2}]
  if {$x0 == $x1 && $y0 == $y1} {
    return
  }
  if {$x0 == $x1} {
    if {$y0 > $y1} {
      lassign [list $y1 $extension1 $y0 $extension0] y0 extension0 y1 extension1
    }
    odb::dbSBox_create $swire $layer [expr {$x0 - $half}] [expr {$y0 - $extension0}] [expr {$x0 + $half}] \
      [expr {$y1 + $extension1}] NONE
  } elseif {$y0 == $y1} {
    if {$x0 > $x1} {
      lassign [list $x1 $extension1 $x0 $extension0] x0 extension0 x1 extension1
    }
    odb::dbSBox_create $swire $layer [expr {$x0 - $extension0}] [expr {$y0 - $half}] [expr {$x1 + $extension1}] \
      [expr {$y0 + $half}] NONE
  } else {
    error "diagonal segment ($x0 $y0) ($x1 $y1) on [$layer getName]"
  }
}

# Build special wiring on a net from the opcodes of a routed wire
proc hold_as_special {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point ""
  while 1 {
    set opcode [$decoder next]
    if {$opcode <= 3} {
      set layer [$decoder getLayer]
      set width [wire_width $net $layer]
      set point ""
    } elseif {$opcode == 4 || $opcode == 5} {
      if {$opcode == 4} {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {$point != ""} {
        lassign $point px py pext
        add_segment $swire $layer $width $px $py $pext $x $y $extension
      }
      set point [list $x $y $extension]
    } elseif {$opcode == 6 || $opcode == 7} {
      lassign $point x y
      set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
      odb::dbSBox_create $swire $via $x $y NONE
      set layer [$decoder getLayer]
      set width [wire_width $net $layer]
    } elseif {$opcode == 12} {
      break
    }
  }
  rename $decoder ""

  # A held net keeps no guides, which the router would read as a route to make,
  # and no cell pins: the router's writer crashed on the access points of cell
  # pins on special nets (dbITerm::setAccessPoint). Its pins then stand as
  # obstacles, as the pins of unconnected cells do.
  $net clearGuides
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins $iterm
    $iterm disconnect
  }
  dict set ::held_pins [$net getName] $pins

  # The router's patches, which the decoder cannot give in Tcl, come from the DEF
  set tech [[ord::get_db] getTech]
  if {[dict exists $::wire_patches [$net getName]]} {
    foreach patch [dict get $::wire_patches [$net getName]] {
      lassign $patch layer_name x0 y0 x1 y1
      odb::dbSBox_create $swire [$tech findLayer $layer_name] $x0 $y0 $x1 $y1 NONE
    }
  }
  $net setSpecial
}

# Read the patch rectangles of every routed net from a DEF of the block as it stands
proc read_wire_patches {} {
  write_def $::build/eco1_held.def
  exec python3 [file join $::env(REPOSITORY) eco def_patches.py] $::build/eco1_held.def $::build/eco1_patches.txt
  set ::wire_patches {}
  set file [open $::build/eco1_patches.txt]
  while {[gets $file line] >= 0} {
    set fields [split $line " "]
    dict lappend ::wire_patches [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
  file delete $::build/eco1_held.def
}

proc release_special {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  foreach iterm [dict get $::held_pins [$net getName]] {
    $iterm connect $net
  }
  dict unset ::held_pins [$net getName]
}

# Guides of a net as plain values, and back
proc save_guides {net} {
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  return $saved
}

proc restore_guides {net saved} {
  foreach entry $saved {
    lassign $entry layer via_layer x0 y0 x1 y1 congested
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net $layer $via_layer $box $congested
  }
}

# Held nets that a detailed route report names in a violation
proc held_in_violations {report held} {
  set named {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      foreach source [lrange [split [string trim $line] " "] 1 end] {
        if {[string match net:* $source]} {
          set name [string range $source 4 end]
          if {[dict exists $held $name]} {
            dict set named $name 1
          }
        }
      }
    }
  }
  close $file
  return [dict keys $named]
}

# Route the changed nets in detail with every other routed net held. Fill
# first, so that the held wires and the new routes see the final rows. Where
# the router cannot finish around a held net, that net is routed again in the
# next pass, and only it.
proc route_changed_nets_held {} {
  set start [clock seconds]
  set ::held_pins {}
  read_wire_patches
  take_up_wires
  filler_placement $::flow(fill_cells)
  join_new_cells_to_regions
  connect_supplies

  set block [block]
  set held {}
  set routed 0
  dict for {name entry} $::kept_wires {
    lassign $entry pins copy
    set net [$block findNet $name]
    if {$net != "NULL" && $pins == [net_pins $net]} {
      dict set held $name [list $net $copy [save_guides $net]]
    } else {
      odb::dbWire_destroy $copy
      incr routed
    }
  }
  set ::kept_wires {}
  puts "ECO: [dict size $held] nets to hold, $routed changed or removed nets left to route"
  puts "ECO: wires prepared in [expr {[clock seconds] - $start}] s"

  for {set pass 1} {$pass <= $::patch_route_passes} {incr pass} {
    dict for {name entry} $held {
      lassign $entry net copy
      hold_as_special $net $copy
    }
    set start [clock seconds]
    set report $::env(REPORTS)/$::env(ECO_OUTPUT)_drc_$pass.rpt
    set iterations [expr {$pass < $::patch_route_passes ? $::patch_held_iterations : $::flow(route_iterations)}]
    detailed_route -output_drc $report -or_seed 1 -droute_end_iter $iterations -drc_report_iter_step 10 -verbose 1
    puts "ECO: detailed route pass $pass took [expr {[clock seconds] - $start}] s"
    dict for {name entry} $held {
      release_special [lindex $entry 0]
    }

    # Give the held nets that the router met their wires back as ordinary
    # routes, which the next pass may move. The start database's guides for
    # them date from before the release's ECO rounds moved some pins, and the
    # router takes them only for a net that is routed already (DRT-0218).
    set met [held_in_violations $report $held]
    if {[llength $met] == 0 || $pass == $::patch_route_passes} {
      break
    }
    puts "ECO: [llength $met] held nets in violations, routed again in pass [expr {$pass + 1}]: [join $met { }]"
    foreach name $met {
      lassign [dict get $held $name] net copy guides
      $copy attach $net
      restore_guides $net $guides
      dict unset held $name
    }
  }

  # Give every held net its own wire back
  dict for {name entry} $held {
    lassign $entry net copy guides
    if {[$net getWire] != "NULL"} {
      error "the router routed the held net $name"
    }
    $copy attach $net
    restore_guides $net $guides
  }
  puts "ECO: [dict size $held] held nets given their wires back"
}
