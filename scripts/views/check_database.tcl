# Abstract and netlists against the final database

source [file join [file dirname [info script]] .. load_corner.tcl]

set failures 0
proc say {text} {
  puts "check_views: $text"
  flush stdout
}
proc fail {text} {
  global failures
  incr failures
  if {$failures <= 50} {
    say "FAIL, $text"
  }
}

# Read the database
set database $::env(VIEW_DB)
say "reading $database"
if {[catch {read_db $database} message]} {
  say "FAIL, cannot read $database: $message"
  exit 1
}
set block [block]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
say [format "database: die %.3f x %.3f um, %d instances, %d ports" [microns $width] [microns $height] \
  [llength [$block getInsts]] [llength [$block getBTerms]]]

proc is_supply {bterm} {
  return [expr {[$bterm getSigType] in {POWER GROUND}}]
}

proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}

# Shapes of a pin as sorted layer and rectangle lists
proc bterm_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [edge_of $box]]
    }
  }
  return [lsort $shapes]
}

proc mterm_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [edge_of $box]]
    }
  }
  return [lsort $shapes]
}

# Read the abstract
set lef $::env(VIEW_LEF)
say "reading $lef"
if {![file exists $lef]} {
  say "FAIL, $lef is missing"
  exit 1
}
if {[catch {read_lef $lef} message]} {
  say "FAIL, cannot read $lef: $message"
  exit 1
}
set master [[ord::get_db] findMaster wrasse_pmv]
if {$master == "NULL"} {
  say "FAIL, $lef has no macro wrasse_pmv"
  exit 1
}

# Compare the size with the die
say [format "LEF: size %.3f x %.3f um, %d pins" [microns [$master getWidth]] [microns [$master getHeight]] \
  [llength [$master getMTerms]]]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fail [format "LEF size %.3f x %.3f um is not the die" [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Compare every signal pin with its port
set signals 0
foreach bterm [$block getBTerms] {
  if {[is_supply $bterm]} {
    continue
  }
  incr signals
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm == "NULL"} {
    fail "port $name is not in the LEF"
    continue
  }
  set expected [bterm_shapes $bterm]
  set found [mterm_shapes $mterm]
  if {$expected != $found} {
    set first [lindex $expected 0]
    set other [lindex $found 0]
    fail [format "pin %s is %s %s at (%.3f %.3f) in the LEF, %s %s at (%.3f %.3f) in the database" $name \
      [lindex $other 0] [lindex $other 5] [microns [lindex $other 1]] [microns [lindex $other 2]] \
      [lindex $first 0] [lindex $first 5] [microns [lindex $first 1]] [microns [lindex $first 2]]]
  }
}
foreach mterm [$master getMTerms] {
  set bterm [$block findBTerm [$mterm getName]]
  if {$bterm == "NULL"} {
    fail "LEF pin [$mterm getName] is no port of the database"
  }
}
say "LEF: $signals signal pins compared with the database"

# Check the supply taps on the north and south edges. Each tap is two lines
# either side of the fraction of the die width.
set taps {VSS {0.125 0.875} VDD_AON {0.25 0.75} VDD_SW {0.375 0.625}}
dict for {net fractions} $taps {
  set mterm [$master findMTerm $net]
  if {$mterm == "NULL" || [$mterm getSigType] ni {POWER GROUND}} {
    fail "LEF has no supply pin $net"
    continue
  }
  set bterm [$block findBTerm $net]
  if {$bterm != "NULL" && [bterm_shapes $bterm] != [mterm_shapes $mterm]} {
    fail "LEF pin $net differs from the database's"
  }
  set centres {}
  foreach mpin [$mterm getMPins] {
    set layers {}
    set low ""
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {$low == ""} {
        lassign [list [$box xMin] [$box xMax] [edge_of $box]] low high edge
      }
      set low [expr {min($low, [$box xMin])}]
      set high [expr {max($high, [$box xMax])}]
    }
    if {[lsort -unique $layers] != "TopMetal1"} {
      fail "a pin of $net is on [lsort -unique $layers], not TopMetal1"
    }
    lappend centres [list $edge [expr {($low + $high) / 2.0}]]
  }
  foreach fraction $fractions {
    set planned [expr {$fraction * $width + [$die xMin]}]
    foreach edge {north south} {
      set matched 0
      foreach centre $centres {
        if {[lindex $centre 0] == $edge && abs([lindex $centre 1] - $planned) <= 1} {
          set matched 1
        }
      }
      if {!$matched} {
        fail [format "no %s pin of %s at %.3f um (%s of the width) on the %s edge" $net $net [microns $planned] \
          $fraction $edge]
      }
    }
  }
  say [format "LEF: %s taps at %s um on TopMetal1" $net \
    [join [lmap centre [lsort -real -index 1 $centres] {format "%s %.2f" [lindex $centre 0] [microns [lindex $centre 1]]}] {, }]]
}

# Check the obstructions, which must cover the die on every layer from Metal1
# to TopMetal1 and leave TopMetal2 to the chip
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] $box
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set covered 0
  if {[dict exists $obstructions $layer]} {
    foreach box [dict get $obstructions $layer] {
      if {[$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] &&
          [$box yMax] >= [$die yMax]} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    fail "the obstructions of $layer do not cover the die"
  }
}
foreach layer [dict keys $obstructions] {
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
    fail "the LEF obstructs $layer"
  }
}
foreach mterm [$master getMTerms] {
  foreach shape [mterm_shapes $mterm] {
    if {[lindex $shape 0] == "TopMetal2"} {
      fail "pin [$mterm getName] has a shape on TopMetal2"
    }
  }
}
say "LEF: obstructions on [join [dict keys $obstructions] {, }]"

# Read a netlist into instance masters, supply connections and ports
proc read_netlist {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {(?n)^module (\S+) } $text -> module]} {
    error "no module in $path"
  }
  set ports {}
  foreach {line direction range name} [regexp -all -inline {(?n)^ (input|output|inout) (\[\d+:\d+\] )?(\S+);} $text] {
    if {$range == ""} {
      lappend ports $name
    } else {
      regexp {\[(\d+):(\d+)\]} $range -> high low
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
  set instances {}
  set current ""
  foreach line [split $text "\n"] {
    if {[regexp {^ (\S+) (\\\S+|\S+)\s+\((.*)$} $line -> cell name rest] && $cell ni {input output inout wire module}} {
      set current [string trimleft $name \\]
      dict set instances $current [list $cell {}]
      set line $rest
    }
    if {$current == ""} {
      continue
    }
    foreach {match pin net} [regexp -all -inline {\.\\?([^\s(]+?)!?\s*\(([^)]*)\)} $line] {
      dict set instances $current [list [lindex [dict get $instances $current] 0] \
        [concat [lindex [dict get $instances $current] 1] [list $pin [string trim $net]]]]
    }
    if {[string match "*);" $line]} {
      set current ""
    }
  }
  return [list $module $ports $instances]
}

# Collect the database's ports and the masters without signal pins (fill)
set ports {}
set signal_ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
  if {![is_supply $bterm]} {
    lappend signal_ports [$bterm getName]
  }
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach cell [$lib getMasters] {
    set count 0
    foreach mterm [$cell getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr count
      }
    }
    if {$count == 0} {
      lappend physical [$cell getName]
    }
  }
}
set logic_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $physical} {
    incr logic_count
  }
}

# Compare the logic netlist
set netlist $::env(VIEW_NETLIST).v
say "reading $netlist"
if {![file exists $netlist] || [catch {read_netlist $netlist} parsed]} {
  say "FAIL, cannot read $netlist"
  exit 1
}
lassign $parsed module netlist_ports instances
say "logic netlist: module $module, [dict size $instances] instances, [llength $netlist_ports] ports"
if {$module != "wrasse_pmv"} {
  fail "the logic netlist's module is $module"
}
if {[dict size $instances] != $logic_count} {
  fail "the logic netlist has [dict size $instances] instances, the database $logic_count without fill"
}
if {[lsort $netlist_ports] != [lsort $signal_ports]} {
  fail "the logic netlist's ports differ from the database's signal ports"
}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set cell [[$inst getMaster] getName]
  if {$cell in $physical} {
    continue
  }
  if {![dict exists $instances $name]} {
    fail "$name is not in the logic netlist"
  } elseif {[lindex [dict get $instances $name] 0] != $cell} {
    fail "$name is [lindex [dict get $instances $name] 0] in the logic netlist, $cell in the database"
  }
}
unset instances

# Compare the supply netlist, every cell's power pin on the rail of its region
set netlist $::env(VIEW_NETLIST).pg.v
say "reading $netlist"
if {![file exists $netlist] || [catch {read_netlist $netlist} parsed]} {
  say "FAIL, cannot read $netlist"
  exit 1
}
lassign $parsed module netlist_ports instances
say "supply netlist: module $module, [dict size $instances] instances, [llength $netlist_ports] ports"
if {[dict size $instances] != [llength [$block getInsts]]} {
  fail "the supply netlist has [dict size $instances] instances, the database [llength [$block getInsts]]"
}
if {[lsort $netlist_ports] != [lsort $ports]} {
  fail "the supply netlist's ports differ from the database's ports"
}
set supplies {aon VDD_AON sw VDD_SW}
set rails {VDD_AON 0 VDD_SW 0 VSS 0}
set sw_boxes [[$block findRegion sw] getBoundaries]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![dict exists $instances $name]} {
    fail "$name is not in the supply netlist"
    continue
  }
  set master [$inst getMaster]

  # Take a cell without a region (fill) by where it is placed
  if {[$master isBlock]} {
    set region sw
  } elseif {[$inst getRegion] != "NULL"} {
    set region [[$inst getRegion] getName]
  } else {
    set region [region_at $inst $sw_boxes]
  }
  set connections [lindex [dict get $instances $name] 1]
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set expected [expr {$type == "POWER" ? [dict get $supplies $region] : "VSS"}]
    set pin [string trimright [$mterm getName] !]
    set actual [expr {[dict exists $connections $pin] ? [dict get $connections $pin] : "nothing"}]
    if {$actual != $expected} {
      fail "$name in $region has [$mterm getName] on $actual in the supply netlist, not $expected"
    } else {
      dict incr rails $actual
    }
  }
}
say "supply netlist: supply pins on VDD_AON [dict get $rails VDD_AON], on VDD_SW [dict get $rails VDD_SW],\
  on VSS [dict get $rails VSS]"

if {$failures > 0} {
  say "FAIL, $failures differences between the abstract or netlists and the database"
  exit 1
}
say "abstract and netlists: PASS"
