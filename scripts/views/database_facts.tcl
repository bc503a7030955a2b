# Facts of the final database for the view checks

source [file join [file dirname [info script]] .. load_corner.tcl]

set database $::env(VIEW_DB)
puts "check_views: reading $database"
if {[catch {read_db $database} message]} {
  puts "check_views: FAIL, cannot read $database: $message"
  exit 1
}
set block [block]
set die [$block getDieArea]

# Write the die and the SRAM counts
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr macros [[$inst getMaster] getName]
  }
}
set handle [open $::env(VIEW_FACTS) w]
puts $handle [format "die %.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] \
  [microns [$die yMax]]]
dict for {name count} $macros {
  puts $handle "macro $name $count"
}

# Write the slow corner's libraries, for linking the netlist
lassign [dict get $::corner_views slow] cell_view sram_view
puts $handle [list liberty $::platform_dir/lib/$cell_view.lib]
foreach macro $::sram_macros {
  puts $handle [list liberty $::sram_views/lib/${macro}_$sram_view.lib]
}

# Write each signal port's supply, the rail of the cells on its net
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] == "NULL"} {
    continue
  }
  set regions {}
  foreach iterm [[$bterm getNet] getITerms] {
    set region [[$iterm getInst] getRegion]
    if {$region != "NULL"} {
      lappend regions [$region getName]
    }
  }
  set supply [expr {"sw" in $regions ? "VDD_SW" : "VDD_AON"}]
  puts $handle [list port [$bterm getName] $supply]
}

# Write the counts of cells and signal ports that the logic netlist holds.
# Cells without signal pins (fill and decap) are left out of it.
set cells 0
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr cells
      break
    }
  }
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
puts $handle [list logic $cells $ports]
close $handle
puts "check_views: wrote [file tail $::env(VIEW_FACTS)]"

