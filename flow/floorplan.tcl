# Floorplan of wrasse_pmv

source [file join [file dirname [info script]] common.tcl]
read_settings floorplan

load_stage $::env(SYNTH_RESULTS)/1_synth.odb
set block [block]

# Remove the buffers that ABC inserted
remove_buffers

# Measure the synthesized cells
set cell_area 0.0
set flops 0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential]} {
      incr flops
    }
  }
}
puts [format "synthesized: %.0f um2 of standard cells, %d flops, %d macros of %.0f um2" \
  $cell_area $flops [llength $macros] $macro_area]

# Size the core from the final standard-cell area and the macros. The die is
# exactly 2:1, so for a margin m the core is (2h + 2m) by h.
set final_area [expr {($cell_area + $flops * $::flow(scan_flop_growth_um2)) * (1.0 + $::flow(tree_repair_growth))}]
set core_area [expr {($final_area + $macro_area) / $::flow(utilization)}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site != "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set margin_x [expr {ceil($::flow(core_margin) / $site_width) * $site_width}]
set margin_y [expr {ceil($::flow(core_margin) / $row_height) * $row_height}]
set margin [expr {($margin_x + $margin_y) / 2.0}]
set core_height [expr {(-2.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_area)) / 4.0}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set die_width [expr {$::flow(aspect) * $die_height}]
set core_width [expr {floor(($die_width - 2.0 * $margin_x) / $site_width) * $site_width}]
puts [format "final standard cells %.0f um2, core %.0f um2 at %.0f%%" $final_area $core_area [expr {100 * $::flow(utilization)}]]

# Six window banks side by side set the narrowest core
set bank_width 0.0
foreach inst $macros {
  if {[regexp {(^|\.)bank\[0\]\.} [plain_name $inst]]} {
    set bank_width [microns [[$inst getMaster] getWidth]]
  }
}
set row_width [expr {6 * $bank_width + 7 * $::flow(min_bank_gap)}]
if {$core_width < $row_width} {
  puts [format "warning: core width %.1f um is below the %.1f um that row A needs, utilization falls" $core_width $row_width]
  set core_width [expr {ceil($row_width / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2.0 * $margin_x}]
  set die_height [expr {$die_width / $::flow(aspect)}]
  set core_height [expr {floor(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
}
puts [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $margin_x $margin_y]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Space TopMetal1's tracks by its width and spacing, 1.64 um each. The
# technology LEF's pitch of 2.28 um lets neighbouring lines break TM1.b.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Split the height between the strip and the channels by their planned shares
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$margin_x + $core_width}]
set y1 [expr {$margin_y + $core_height}]
set macro_height $::flow(macro_height)
set free [expr {$core_height - 3 * $macro_height}]
set weights [dict values $::flow(channel_weights)]
set weight_sum [expr [join $weights +]]
set strip_rows [expr {round($free * [dict get $::flow(channel_weights) strip] / $weight_sum / $row_height)}]

# End the switched rows on an even count, where the shared rail between the
# regions is VSS and not one of the two supplies
set core_rows [expr {round($core_height / $row_height)}]
if {($core_rows - $strip_rows) % 2} {
  incr strip_rows
}
set strip [expr {$strip_rows * $row_height}]
set channel0 [expr {round($free * [dict get $::flow(channel_weights) channel0] / $weight_sum / $row_height) * $row_height}]
set strip_bottom [expr {$y1 - $strip}]
set row_c_y [expr {$strip_bottom - $::flow(macro_halo) - $macro_height}]
set row_a_y [expr {$row_c_y - $channel0 - $macro_height}]
set row_b_y $y0
set channel1 [expr {$row_a_y - $row_b_y - $macro_height}]
puts [format "strip %.2f um, row C at %.2f, channel 0 %.2f um, row A at %.2f, channel 1 %.2f um, row B at %.2f" \
  $strip $row_c_y $channel0 $row_a_y $channel1 $row_b_y]

# Find the macros by name
proc macro_named {pattern} {
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [plain_name $inst]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Place rows A and B, bank[k] above bank[k+6]
set gap [expr {($core_width - 6 * $bank_width) / 7.0}]
for {set k 0} {$k < 6} {incr k} {
  set x [snap [expr {$x0 + $gap + $k * ($bank_width + $gap)}] $site_width]
  set upper [macro_named "(^|\\.)bank\\\[$k\\\]\\."]
  set lower [macro_named "(^|\\.)bank\\\[[expr {$k + 6}]\\\]\\."]
  place_macro -macro_name [$upper getName] -location [list $x $row_a_y] -orientation R0
  place_macro -macro_name [$lower getName] -location [list $x $row_b_y] -orientation MX
}

# Place row C with the two edge banks about the core's centre and the feature
# bank east of them. Every window bank's address comes from the edge banks'
# point register, so the centre keeps the farthest bank closest. The gaps
# between them carry the switched clock and the memory port from the strip to
# channel 0.
set centre [expr {$x0 + $core_width / 2.0}]
set edge_width [microns [[[macro_named {edge_bank\[0\]\.}] getMaster] getWidth]]
set x [expr {$centre - $::flow(row_c_gap) / 2.0 - $edge_width}]
foreach pattern {{edge_bank\[0\]\.} {edge_bank\[1\]\.} {(^|\.)feature_bank(\.|$)}} {
  set inst [macro_named $pattern]
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $row_c_y] -orientation R0
  set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $::flow(row_c_gap)}]
}

foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-4s (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Keep cells off the macros and their halos. Rows are cut 10 um around every
# macro, and the row pieces left in the narrow gaps between banks are dropped.
# Placement blockages are not used, because the global placer counts them
# against every region and diverges.
cut_rows -halo_width_x $::flow(macro_halo) -halo_width_y $::flow(macro_halo) -row_min_width $::flow(min_row_width)

# Make the regions, each with a group for the placers
set aon [odb::dbRegion_create $block aon]
odb::dbBox_create $aon [dbu $x0] [dbu $strip_bottom] [dbu $x1] [dbu $y1]
set sw [odb::dbRegion_create $block sw]
odb::dbBox_create $sw [dbu $x0] [dbu $y0] [dbu $x1] [dbu $strip_bottom]
foreach region [list $aon $sw] {
  $region setRegionType EXCLUSIVE
  odb::dbGroup_create $region [$region getName]
}

# Fill the regions by name. The macros join sw as well, since the global placer
# sees the fixed cells of a region only through its group.
set counts {aon 0 sw 0}
foreach inst [$block getInsts] {
  set name [expr {[is_switched $inst] ? "sw" : "aon"}]
  add_to_region $inst $name
  dict incr counts $name
}
puts "regions: aon [dict get $counts aon] cells, sw [dict get $counts sw] cells"

# Give every tie load a tie cell of its own, in the region of the load. Flops
# without a reset have their RESET_B tied high, thousands on one cell.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}
join_new_cells_to_regions

# Leave the new ties unplaced like every other cell, for the global placer
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

# Place the pins by edge
constrain_pins
place_pins -hor_layers $::flow(pin_layer_horizontal) -ver_layers $::flow(pin_layer_vertical) -corner_avoidance 0

save_stage 2_floorplan
