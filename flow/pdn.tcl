# Power grid of wrasse_pmv

source [file join [file dirname [info script]] common.tcl]

load_stage $::build/3_scan.odb
set block [block]

# Connect the supplies by region
connect_supplies

# Read the outline
set die [$block getDieArea]
set die_width [microns [$die dx]]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_right [microns [$core xMax]]
set strip [lindex [[$block findRegion aon] getBoundaries] 0]
set strip_low [microns [$strip yMin]]
set switched [lindex [[$block findRegion sw] getBoundaries] 0]
set switched_low [microns [$switched yMin]]
set srams [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]

# Give each domain a region of its own, because a grid loses the vias of a rail
# that lies on its edge. The VSS rail between the regions goes to the switched
# grid alone, and the outer rails lie 0.7 um inside their grids.
set grid_regions {}
foreach {name low high} {aon 0.7 0.7 sw -0.7 0.7} {
  set box [lindex [[$block findRegion $name] getBoundaries] 0]
  set region [odb::dbRegion_create $block ${name}_grid]
  odb::dbBox_create $region [$box xMin] [expr {[$box yMin] + [dbu $low]}] [$box xMax] [expr {[$box yMax] + [dbu $high]}]
  lappend grid_regions $region
}

# Name a core domain, which pdngen needs although every row belongs to a region
set_voltage_domain -name CORE -power VDD_AON -ground VSS
set_voltage_domain -name AON -region aon_grid -power VDD_AON -ground VSS
set_voltage_domain -name SW -region sw_grid -power VDD_SW -ground VSS

# Place each trunk as two 19 um lines 2 um apart, because TopMetal1 wider than
# 30 um needs slits. Offsets count from the core's west edge.
set trunk_width 19.0
set trunk_gap 2.0
set taps {VSS {0.125 0.875} VDD_AON {0.25 0.75} VDD_SW {0.375 0.625}}
set trunk_lines {}
dict for {net fractions} $taps {
  foreach fraction $fractions {
    set centre [expr {$fraction * $die_width}]
    set west [expr {$centre - $trunk_gap / 2 - $trunk_width}]
    set east [expr {$centre + $trunk_gap / 2}]
    dict lappend trunk_lines $net [list $west $east]
  }
}

# Offsets of pdngen's straps count to their centres
proc add_trunks {grid net} {
  global trunk_lines trunk_width trunk_gap core_x
  foreach pair [dict get $trunk_lines $net] {
    set centre [expr {[lindex $pair 0] + $trunk_width / 2 - $core_x}]
    add_pdn_stripe -grid $grid -layer TopMetal1 -width $trunk_width -pitch [expr {$trunk_width + $trunk_gap}] -spacing $trunk_gap \
      -offset $centre -number_of_straps 2 -nets $net
  }
}

# Lay a 10 um TopMetal1 mesh line every 100 um for each net, clear of the trunks
proc add_mesh {grid net first} {
  global trunk_lines trunk_width core_x core_right die_width
  set x [expr {$core_x + $first}]
  while {$x + 20.0 < $core_right} {
    set clear 1
    foreach lines [dict values $trunk_lines] {
      foreach left [join $lines] {
        if {$x + 5.0 > $left - 20.0 && $x - 5.0 < $left + $trunk_width + 20.0} {
          set clear 0
        }
      }
    }
    if {$clear} {
      add_pdn_stripe -grid $grid -layer TopMetal1 -width 10.0 -pitch $die_width \
        -offset [expr {$x - $core_x}] -number_of_straps 1 -nets $net
    }
    set x [expr {$x + 100.0}]
  }
}

# Close both ends of every rail with Metal4 lines, since the 100 um pitch can
# leave the stretch between the core's edge and the outer macros without a line
# of one net. The regular lines start with the supply 5 um inside the west edge.
proc add_end_lines {grid} {
  global core_x core_right
  add_pdn_stripe -grid $grid -layer Metal4 -width 2.0 -pitch 8.0 -offset 10.0 -number_of_straps 1 -nets VSS
  add_pdn_stripe -grid $grid -layer Metal4 -width 2.0 -pitch 8.0 \
    -offset [expr {$core_right - $core_x - 12.0}] -number_of_straps 1
}

# Build the always-on strip's grid. A Metal5 strap hides the rails of the other
# net beneath it, so Metal4 lines join every rail to the straps of its own net.
# Metal5 is the strip's only path west and east from the trunks, so each net
# takes a quarter of it.
define_pdn_grid -name aon_grid -voltage_domains AON -starts_with POWER
add_pdn_stripe -grid aon_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid aon_grid -layer Metal4 -width 2.0 -pitch 100.0 -offset 5.0
add_end_lines aon_grid
add_pdn_stripe -grid aon_grid -layer Metal5 -width 10.0 -pitch 40.0 -offset 10.0
add_trunks aon_grid VDD_AON
add_trunks aon_grid VSS
add_mesh aon_grid VDD_AON 30.0
add_mesh aon_grid VSS 80.0
add_pdn_connect -grid aon_grid -layers {Metal1 Metal4}
add_pdn_connect -grid aon_grid -layers {Metal4 Metal5}
add_pdn_connect -grid aon_grid -layers {Metal5 TopMetal1}

# Build the switched region's grid. Each Metal5 net takes 20 of every 100 um.
# The top VSS strap lies over row C's top edge, because above row C the rail
# between the regions meets only the stubs of the Metal4 lines. Its top ends
# 6.7 um short of the strip, so that the strap 200 um lower ends 5.4 um below
# row C's pins: wires from those pins to the strip climb to TopMetal1 there,
# and a strap flush with the pins left Metal5 shorts to VSS in the first full
# pass.
set vss_top [expr {$strip_low - $switched_low - 16.0}]
set strap_offset [expr {fmod($vss_top - 50.0, 100.0)}]
define_pdn_grid -name sw_grid -voltage_domains SW -starts_with POWER
add_pdn_stripe -grid sw_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid sw_grid -layer Metal4 -width 2.0 -pitch 100.0 -offset 5.0
add_end_lines sw_grid
add_pdn_stripe -grid sw_grid -layer Metal5 -width 20.0 -pitch 100.0 -offset $strap_offset
add_trunks sw_grid VDD_SW
add_trunks sw_grid VSS
add_mesh sw_grid VDD_SW 30.0
add_mesh sw_grid VSS 80.0
add_pdn_connect -grid sw_grid -layers {Metal1 Metal4}
add_pdn_connect -grid sw_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sw_grid -layers {Metal5 TopMetal1}

# Join the SRAMs' Metal4 supply pins to the Metal5 straps
define_pdn_grid -name sram_grid -macro -cells $srams -voltage_domains SW -orient {R0 MX} -grid_over_pg_pins
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}

# Keep the Metal4 stubs between row C and the strip, which pdngen takes for an
# open channel although they hang on the VSS rail that both regions share. The
# check of every net below catches a real open.
pdn::allow_repair_channels 1
pdngen -skip_trim
foreach region $grid_regions {
  odb::dbRegion_destroy $region
}

# Run every trunk line over the full height. Over the other region the line has
# no via, and over the boundary it joins the two grids' pieces of VSS.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
dict for {net pairs} $trunk_lines {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach left [join $pairs] {
    odb::dbSBox_create $swire $top_metal [dbu $left] 0 [dbu [expr {$left + $trunk_width}]] [$die yMax] STRIPE
  }
}

# Make the supply pins at the taps, one on each edge for each trunk
set pin_depth 5.0
dict for {net pairs} $trunk_lines {
  set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  $bterm setSigType [[$block findNet $net] getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach pair $pairs {
    foreach {low high} [list 0 [dbu $pin_depth] [expr {[$die yMax] - [dbu $pin_depth]}] [$die yMax]] {
      set pin [odb::dbBPin_create $bterm]
      $pin setPlacementStatus FIRM
      foreach left $pair {
        odb::dbBox_create $pin $top_metal [dbu $left] $low [dbu [expr {$left + $trunk_width}]] $high
      }
    }
  }
  puts "pins of $net at [join [lmap pair $pairs {format %.1f [expr {[lindex $pair 1] - 1.0}]}] {, }] um"
}

# Check that every cell reaches the grid
foreach net {VDD_AON VDD_SW VSS} {
  check_power_grid -net $net -error_file $::build/pdn_$net.rpt
}

save_stage 4_pdn
