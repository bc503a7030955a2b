# Shared set-up of the OpenROAD stages

set ::flow_dir [file dirname [info script]]
source [file join $::flow_dir settings common.tcl]

# Read the settings of the named stages
proc read_settings {args} {
  foreach stage $args {
    source [file join $::flow_dir settings $stage.tcl]
  }
}

set ::platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set ::sram_macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set ::build $::env(FLOW_BUILD)

set_thread_count $::env(THREADS)

# Read the slow and fast corners, SRAMs included
proc read_corners {} {
  define_corners slow fast
  read_liberty -corner slow $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro $::sram_macros {
    read_liberty -corner slow $::sram_views/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $::sram_views/lib/${macro}_fast_1p32V_m55C.lib
  }
}

# Load a stage database with its timing set-up
proc load_stage {database} {
  read_corners
  read_db $database

  # Keep the warnings of the constraints, where a pattern that matches nothing shows
  sta::redirect_string_begin
  read_sdc $::env(FLOW_SDC)
  set ::constraint_warnings [sta::redirect_string_end]
  puts -nonewline $::constraint_warnings
  source $::platform_dir/setRC.tcl
  set_layer_rc_fitted
  set_timing_derate -early [expr {1.0 - $::flow(ocv_derate)}]
  set_timing_derate -late [expr {1.0 + $::flow(ocv_derate)}]
  set_dont_use [get_lib_cells $::flow(dont_use)]
}

# Replace the platform's wire resistance and capacitance by the fitted values,
# scaled to each corner. The platform's Metal1 and via values stay.
proc set_layer_rc_fitted {} {
  foreach {corner scale} $::flow(corner_capacitance) {
    foreach {layer resistance capacitance} $::flow(layer_rc) {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {kind values} [list -signal $::flow(signal_wire_rc) -clock $::flow(clock_wire_rc)] {
      set_wire_rc $kind -corner $corner -resistance [lindex $values 0] -capacitance [expr {[lindex $values 1] * $scale}]
    }
  }
}

proc save_stage {name} {
  write_db $::build/$name.odb
  puts "saved $::build/$name.odb"
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Put a cell in a region and in the region's group, which the placers read
proc add_to_region {inst name} {
  set block [block]
  [$block findRegion $name] addInst $inst
  [$block findGroup $name] addInst $inst
}

# Instance name without the escapes of its brackets
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc is_switched {inst} {
  return [string match "$::flow(switched_prefix)*" [$inst getName]]
}

# Region that drives a cell, tracing back through cells without a region
proc source_region {inst {depth 0}} {
  if {$depth > 100} {
    return ""
  }
  set found ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set driver_inst [$driver getInst]
      set region [$driver_inst getRegion]
      if {$region != "NULL"} {
        set name [$region getName]
      } else {
        set name [source_region $driver_inst [expr {$depth + 1}]]
      }
      if {$name == "sw"} {
        return sw
      }
      if {$name != ""} {
        set found $name
      }
    }
  }
  return $found
}

# Regions of the final loads of a cell, tracing forward through cells without a region
proc load_regions {inst {depth 0}} {
  set names {}
  if {$depth > 100} {
    return $names
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT"} {
        lappend names aon
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set region [$load_inst getRegion]
      if {$region != "NULL"} {
        lappend names [$region getName]
      } else {
        lappend names {*}[load_regions $load_inst [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $names]
}

proc output_pins {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Region of a cell without outputs (fill, antenna diode), from the box it sits in
proc region_at {inst sw_boxes} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region_box $sw_boxes {
    if {$x > [$region_box xMin] && $x < [$region_box xMax] && $y > [$region_box yMin] && $y < [$region_box yMax]} {
      return sw
    }
  }
  return aon
}

# Join every cell that the flow added to a region. A cell without outputs
# joins the region it sits in. A cell fed from sw stays in
# sw, so that a buffer between a u_sw output and its clamp loses power with its
# driver. Any other cell joins the region of its loads, and a cell whose loads
# span both domains goes to aon, which may drive either.
proc join_new_cells_to_regions {} {
  set orphans {}
  foreach inst [[block] getInsts] {
    if {[$inst getRegion] == "NULL" && ![[$inst getMaster] isBlock]} {
      lappend orphans $inst
    }
  }
  set targets {}
  set sw_boxes [[[block] findRegion sw] getBoundaries]
  foreach inst $orphans {
    if {[output_pins $inst] == 0} {
      lappend targets $inst [region_at $inst $sw_boxes]
      continue
    }
    if {[source_region $inst] == "sw"} {
      lappend targets $inst sw
      continue
    }
    set loads [load_regions $inst]
    if {$loads == "sw"} {
      lappend targets $inst sw
    } else {
      lappend targets $inst aon
    }
  }
  set counts {aon 0 sw 0}
  foreach {inst name} $targets {
    add_to_region $inst $name
    dict incr counts $name
  }
  puts "joined [llength $orphans] new cells to regions: aon [dict get $counts aon], sw [dict get $counts sw]"
}

# Connect every cell's supply pins to the nets of its region, and count them
proc connect_supplies {} {
  set block [block]
  foreach {name supply} [concat $::flow(regions) [list ground $::flow(ground)]] {
    set net [$block findNet $supply]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block $supply]
    }
    $net setSpecial
    $net setSigType [expr {$name == "ground" ? "GROUND" : "POWER"}]
    dict set nets $name $net
  }
  set counts {}
  set missing 0
  foreach inst [$block getInsts] {
    set region [$inst getRegion]
    if {[[$inst getMaster] isBlock]} {
      set domain sw
    } elseif {$region == "NULL"} {
      puts "no region: [$inst getName]"
      incr missing
      continue
    } else {
      set domain [$region getName]
    }
    set power [dict get $nets $domain]
    set ground [dict get $nets ground]
    set connected 0
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach mterm [[$inst getMaster] getMTerms] {
      set type [$mterm getSigType]
      if {$type == "POWER"} {
        odb::dbITerm_connect [$inst getITerm $mterm] $power
        incr connected
      } elseif {$type == "GROUND"} {
        odb::dbITerm_connect [$inst getITerm $mterm] $ground
        incr connected
      }
    }
    $inst setDoNotTouch $held
    if {$connected < 2} {
      puts "supply pins missing on [$inst getName]"
      incr missing
    }
    dict incr counts $domain
  }
  foreach domain [dict keys $counts] {
    puts "supplies connected: $domain [dict get $counts $domain] cells on [[dict get $nets $domain] getName]"
  }
  if {$missing > 0} {
    error "$missing cells without both supplies"
  }
}

# Names of the signal ports that match glob patterns
proc ports_matching {args} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Constrain the pins to their edges. Pixels and verdict stay within the AON
# strip; the north groups sit between the supply taps at 1/4, 3/8, 5/8 and 3/4.
proc constrain_pins {} {
  set width [microns [[[block] getDieArea] dx]]
  set strip [lindex [[[block] findRegion aon] getBoundaries] 0]
  set strip_low [microns [$strip yMin]]
  set strip_high [microns [$strip yMax]]
  set_io_pin_constraint -pin_names [ports_matching pix_*] -region left:$strip_low-$strip_high
  set_io_pin_constraint -pin_names [ports_matching vrd_*] -region right:$strip_low-$strip_high
  foreach {patterns from to} {
    {clk_ahb rst_ahb_n ahb_*} 0.27 0.36
    {clk_pix} 0.498 0.502
    {rst_pix_n pwr_*} 0.51 0.55
    {test_mode scan_*} 0.64 0.73
  } {
    set low [format %.2f [expr {$from * $width}]]
    set high [format %.2f [expr {$to * $width}]]
    set_io_pin_constraint -pin_names [ports_matching {*}$patterns] -region top:$low-$high
  }
}

# Report the worst setup path of each clock at the slow corner
proc report_clock_slack {} {
  foreach clock {clk_pix clk_ahb} {
    puts "worst setup path of $clock at the slow corner"
    report_checks -path_delay max -corner slow -path_group $clock -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3
    set path [lindex [find_timing_paths -path_delay max -corner slow -path_group $clock] 0]
    if {$path != ""} {
      puts [format "slack %s: %.3f ns from %s to %s" $clock [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  report_tns -digits 3
}

# Check the legality of the saved placement. check_placement fails on a design
# with groups, so they are dropped here, after the database is written, and
# check_regions judges the regions.
proc check_legal_placement {} {
  foreach group [[block] getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  check_placement -verbose
  puts "placement is legal"
}

# Fail on a constraint that matches nothing, an unconstrained endpoint, an
# unclocked register or a combinational loop
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set findings [sta::redirect_string_end]
  puts -nonewline $findings
  set warnings [regexp -all {WARNING STA} $::constraint_warnings]
  if {$warnings > 0 || [string trim $findings] != ""} {
    error "constraints: $warnings warnings from the SDC, and check_setup findings above"
  }
  puts "constraints: every endpoint is constrained and every pattern matches"
}

# Trace a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 60 && $net != "NULL"} {incr depth} {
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

# Clock pins of the registers and SRAMs, by clock port and domain
proc clock_sinks {} {
  set sinks {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [$inst findITerm A_CLK]
      set domain sram
    } elseif {[$master isSequential] && [$master getName] != "sg13g2_slgcp_1"} {
      set pin [$inst findITerm CLK]
      set domain [[$inst getRegion] getName]
    } else {
      continue
    }
    if {$pin == "NULL" || [$pin getNet] == "NULL"} {
      continue
    }
    dict lappend sinks "[clock_port $pin] $domain" $pin
  }
  return $sinks
}

proc sta_pin {iterm} {
  return [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc pin_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# Report the spread of clock arrival at the sinks of each clock and domain
proc report_clock_latencies {title} {
  puts "clock arrival at the sinks, $title"
  set ::clock_means {}
  dict for {key pins} [clock_sinks] {
    set arrivals [lmap pin $pins {pin_arrival $pin}]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    dict set ::clock_means $key $mean
    puts [format "  %-16s %5d sinks  min %.3f  mean %.3f  max %.3f  spread %.3f ns" $key [llength $pins] \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
}

# Report the worst hold path of each clock at the fast corner
proc report_hold_slack {} {
  foreach clock {clk_pix clk_ahb} {
    set path [lindex [find_timing_paths -path_delay min -corner fast -path_group $clock] 0]
    if {$path != ""} {
      puts [format "hold slack %s: %.3f ns from %s to %s" $clock [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

# Repair antennas. The repair legalizes its diodes at once, before they can
# join a region, and the regions cover the whole core, so the groups are taken
# apart while it runs and made again from the regions after it.
proc repair_antennas_in_regions {args} {
  set block [block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  set result [repair_antennas {*}$args]
  foreach name {aon sw} {
    odb::dbGroup_create [$block findRegion $name] $name
  }
  foreach inst [$block getInsts] {
    set region [$inst getRegion]
    if {$region != "NULL"} {
      [$block findGroup [$region getName]] addInst $inst
    }
  }
  join_new_cells_to_regions
  connect_supplies
  detailed_placement
  return $result
}
