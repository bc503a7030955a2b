# Floorplan and scan check of a placed database

# Targets of the floorplan and scan plan
set target_utilization 52.0
set utilization_tolerance 3.0
set macro_keepout 10.0
set top_layer TopMetal1
set bottom_layer Metal1
set scan_chains {
  0 aon clk_ahb
  1 aon clk_pix
  2 aon clk_pix
  3 sw clk_pix
  4 sw clk_pix
  5 sw clk_pix
  6 sw clk_pix
  7 sw clk_pix
}
set supply_taps {VSS {0.125 0.875} VDD_AON {0.25 0.75} VDD_SW {0.375 0.625}}

set database $::env(CHECK_DB)
puts "check_floorplan: reading $database"
if {[catch {read_db $database} message]} {
  puts "check_floorplan: FAIL, cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set problems 0

proc problem {text} {
  global problems
  incr problems
  if {$problems <= 50} {
    puts "  $text"
  }
}

proc microns {value} {
  global units
  return [expr {double($value) / $units}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Hold the flow's settings to the targets
puts "check_floorplan: checking the flow's settings"
source [file join [file dirname [info script]] .. flow settings.tcl]
if {abs(100.0 * $::flow(utilization) - $target_utilization) > 0.01} {
  problem "flow utilization $::flow(utilization) is not $target_utilization%"
}
if {$::flow(min_layer) != $bottom_layer || $::flow(max_signal_layer) != $top_layer || $::flow(max_supply_layer) != $top_layer} {
  problem "flow layers $::flow(min_layer) to $::flow(max_signal_layer) and $::flow(max_supply_layer) are not $bottom_layer to $top_layer"
}
if {$::flow(scan_chains) ne $scan_chains} {
  problem "flow scan chains differ from the plan"
}

# Utilization of cells and macros over the core
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}

# Judge the placed cells with the growth that the clock trees and later
# repairs will add, since the core is sized for the routed design
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set projected [expr {100.0 * ($cell_area * (1.0 + $::flow(tree_repair_growth)) + $macro_area) / $core_area}]
puts [format "check_floorplan: utilization %.1f%% of a %.0f x %.0f um core, %.1f%% with %.0f%% growth of the cells" \
  $utilization [microns [$core dx]] [microns [$core dy]] $projected [expr {100.0 * $::flow(tree_repair_growth)}]]
if {abs($projected - $target_utilization) > $utilization_tolerance} {
  problem [format "utilization %.1f%% after the planned growth is not within %.0f points of %.0f%%" $projected \
    $utilization_tolerance $target_utilization]
}
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 2.0) > 0.01} {
  problem [format "outline is %.3f:1, not 2:1" $ratio]
}

# Macro orientation, rows and keep-outs
puts "check_floorplan: checking [llength $macros] macros"
set keepout [expr {round($macro_keepout * $units)}]
foreach inst $macros {
  set name [plain [$inst getName]]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MX}} {
    problem "$name is $orient, not R0 or MX"
  }
  if {[regexp {(^|\.)bank\[([0-9]+)\]} $name -> - index]} {
    set expected [expr {$index < 6 ? "R0" : "MX"}]
    if {$orient != $expected} {
      problem "$name is $orient, not $expected"
    }
    if {$index >= 6 && [$box yMin] != [$core yMin]} {
      problem "$name of row B does not sit on the core's south edge"
    }
  } elseif {$orient != "R0"} {
    problem "$name of row C is $orient, not R0"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    problem "$name lies outside the core"
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set second [$other getBBox]
    if {$inst != $other && [$box xMax] > [$second xMin] && [$box xMin] < [$second xMax] &&
        [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
      problem "[plain [$inst getName]] overlaps [plain [$other getName]]"
    }
  }
}
foreach row [$block getRows] {
  set line [$row getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$line xMax] > [$box xMin] - $keepout && [$line xMin] < [$box xMax] + $keepout &&
        [$line yMax] > [$box yMin] - $keepout && [$line yMin] < [$box yMax] + $keepout} {
      problem "row [$row getName] reaches within $macro_keepout um of [plain [$macro getName]]"
    }
  }
}

# A global placement is not legal yet, so its cells are held to the keep-outs
# only through the rows above
set legal [expr {![info exists ::env(CHECK_GLOBAL)] || !$::env(CHECK_GLOBAL)}]
foreach inst $cells {
  if {![$inst isPlaced] || !$legal} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $keepout && [$cell xMin] < [$box xMax] + $keepout &&
        [$cell yMax] > [$box yMin] - $keepout && [$cell yMin] < [$box yMax] + $keepout} {
      problem "[plain [$inst getName]] lies within $macro_keepout um of [plain [$macro getName]]"
    }
  }
}

# Pin sides: pixels west and verdict east within the strip, the rest north
puts "check_floorplan: checking pins"
set strip [lindex [[$block findRegion aon] getBoundaries] 0]
set top [$block getTech]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    problem "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [[$top findLayer $top_layer] getRoutingLevel]} {
        problem "pin $name is on [$layer getName], above $top_layer"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set on_edge [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
        set near 0
        foreach fraction [dict get $supply_taps $name] {
          if {abs([microns $centre] - $fraction * [microns [$die dx]]) < 21.0} {
            set near 1
          }
        }
        if {!$on_edge || !$near || [$layer getName] != $top_layer} {
          problem "supply pin $name at [microns $centre] um is not a $top_layer tap of its fractions"
        }
        continue
      }
      if {[string match pix_* $name]} {
        set side west
        set good [expr {[$box xMin] == [$die xMin] && [$box yMin] >= [$strip yMin] && [$box yMax] <= [$strip yMax]}]
      } elseif {[string match vrd_* $name]} {
        set side east
        set good [expr {[$box xMax] == [$die xMax] && [$box yMin] >= [$strip yMin] && [$box yMax] <= [$strip yMax]}]
      } else {
        set side north
        set good [expr {[$box yMax] == [$die yMax]}]
      }
      if {!$good} {
        problem "pin $name is not on the $side edge where it belongs"
      }
    }
  }
}

# Routing layers
puts "check_floorplan: checking routing layers"
set top_level [[$top findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer != "NULL" && [$layer getRoutingLevel] > $top_level} {
        problem "supply shape of [$net getName] on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    foreach {layer} [lsort -unique [lmap shape [odb::dbWire_getShapes $wire] {[$shape getTechLayer] getName}]] {
      if {[[$top findLayer $layer] getRoutingLevel] > $top_level} {
        problem "wire of [$net getName] on $layer"
      }
    }
  }
}

# Trace a clock pin back to its port through buffers and gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] == "sg13g2_slgcp_1"} {
        set next [[$inst findITerm CLK] getNet]
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Follow a scan net through buffer trees and clamps to its next flop or port
proc next_in_chain {net} {
  set queue [list $net]
  set found {}
  for {set k 0} {$k < [llength $queue] && $k < 1000} {incr k} {
    set net [lindex $queue $k]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] == "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] || ([string match sg13g2_and2_* $master] &&
          [string match u_isolation.* [$inst getName]] && [[$iterm getMTerm] getName] == "A")} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] != "NULL"} {
            lappend queue [$term getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
  }
  if {[llength $found] != 1} {
    return {}
  }
  return [lindex $found 0]
}

# Scan chains: each within one region and one clock, and balanced among the
# chains that share both
puts "check_floorplan: tracing scan chains"
set scan_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [string match sg13g2_slgcp* $master]} {
    continue
  }
  incr scan_flops
  if {$master ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}} {
    problem "[plain [$inst getName]] is a $master, not the scan flop sg13g2_sdfrbpq_1 or _2"
  }
}
set chained 0
set lengths {}
foreach {index domain clock} $scan_chains {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port == "NULL" || [$port getNet] == "NULL"} {
    problem "scan_in\[$index\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set ended 0
  while {1} {
    set step [next_in_chain $net]
    if {$step == {}} {
      problem "scan chain $index breaks after $length flops"
      break
    }
    lassign $step kind object
    if {$kind == "port"} {
      if {[$object getName] != "scan_out\[$index\]"} {
        problem "scan chain $index ends at [$object getName]"
      }
      set ended 1
      break
    }
    set region [$object getRegion]
    set region [expr {$region == "NULL" ? "none" : [$region getName]}]
    set source [clock_source [$object findITerm CLK]]
    if {$region != $domain || $source != $clock} {
      problem "scan chain $index holds [plain [$object getName]] of $region on $source"
    }
    incr length
    set last $object
    set net [[$object findITerm Q] getNet]
    if {$length > 100000} {
      problem "scan chain $index loops"
      break
    }
  }
  if {$ended && $last != "" && [regexp {(^|\.)stage1(\[|\$|$)} [plain [$last getName]]]} {
    problem "scan chain $index ends on a synchronizer's first stage [plain [$last getName]]"
  }
  puts "check_floorplan: scan chain $index ($domain, $clock) has $length flops"
  dict lappend lengths "$domain $clock" $length
  incr chained $length
}
if {$chained != $scan_flops} {
  problem "$chained of $scan_flops scan flops are on chains"
}
dict for {group counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > 2 && [llength $counts] > 1} {
    problem "chains of $group differ by $spread flops"
  }
}

if {$problems > 0} {
  puts "check_floorplan: FAIL, $problems problems"
  exit 1
}
puts "check_floorplan: PASS"
