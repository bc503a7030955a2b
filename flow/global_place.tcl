# Global placement of wrasse_pmv

source [file join [file dirname [info script]] common.tcl]
read_settings floorplan scan place

load_stage $::build/4_pdn.odb
set block [block]
set_routing_layers -signal $::flow(min_signal_layer)-$::flow(max_signal_layer)

# Put every register that captures an SRAM output beside its pin, in two
# staggered rows in the channel that the pins face, and hold it there while the
# rest is placed. The SRAM's access leaves too little of the cycle for a wire.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set core_y [microns [[$block getCoreArea] yMin]]
set captured {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set south [expr {[$macro getOrient] == "R0"}]
  set index 0
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    set pin_x [microns [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![$load isInputSignal] || ![[$flop getMaster] isSequential]} {
        continue
      }
      set width [microns [[$flop getMaster] getWidth]]
      set stagger [expr {$index % 2}]
      if {$south} {
        set edge [expr {[microns [$box yMin]] - $::flow(macro_halo)}]
        set y [expr {floor(($edge - $core_y) / $row_height - 1 - $stagger) * $row_height + $core_y}]
      } else {
        set edge [expr {[microns [$box yMax]] + $::flow(macro_halo)}]
        set y [expr {ceil(($edge - $core_y) / $row_height + $stagger) * $row_height + $core_y}]
      }
      set x [expr {round(($pin_x - $width / 2) / $site_width) * $site_width}]
      $flop setOrient [expr {round(($y - $core_y) / $row_height) % 2 ? "MX" : "R0"}]
      $flop setLocation [dbu $x] [dbu $y]
      $flop setPlacementStatus FIRM
      lappend captured $flop
      incr index
    }
  }
}
puts "placed [llength $captured] registers at SRAM outputs"

# Put the switched clock gate at the strip's south edge below the clock pin,
# where the switched tree starts. It takes the second row, whose rails both
# belong to the strip's grid, and stays fixed, since the legalizer otherwise
# moves it onto the rail that the strip shares with the switched region.
set strip [lindex [[$block findRegion aon] getBoundaries] 0]
set gate_y [expr {[microns [$strip yMin]] + $row_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "sg13g2_slgcp_1"} {
    set x [expr {round([microns [[$block getDieArea] xCenter]] / $site_width) * $site_width}]
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == [dbu $gate_y]} {
        $inst setOrient [$row getOrient]
      }
    }
    $inst setLocation [dbu $x] [dbu $gate_y]
    $inst setPlacementStatus FIRM
    puts "placed [$inst getName] at ($x, $gate_y)"
  }
}

# Place the cells, then the pins against them, then the cells again, the second
# time weighting the nets of the paths that miss most at the slow corner and
# spreading the cells where its trial routes crowd. Without the spreading, the
# channel under row C's centre reached 63% density and the global router took
# nets millimetres around it. The placer's trial repairs are undone, since
# their cells would join no region; the placement stage repairs in the regions.
global_placement -skip_io -density $::flow(place_density)
constrain_pins
place_pins -hor_layers $::flow(pin_layer_horizontal) -ver_layers $::flow(pin_layer_vertical) -corner_avoidance 0
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $::flow(place_density)
foreach flop $captured {
  $flop setPlacementStatus PLACED
}

# Stitch the scan chains by location, and connect the supplies of its clamps
source [file join [file dirname [info script]] scan_stitch.tcl]
connect_supplies

# Check the constraints against the stitched netlist
check_constraints

save_stage 5_1_global_place
