# Timing models of one power state at one corner

source [file join [file dirname [info script]] .. load_corner.tcl]
source [file join [file dirname [info script]] port_timing.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
load_corner $corner $::env(VIEW_DB) $::env(VIEW_SPEF)

# Read the constraints without their port drivers and input loads, and keep
# both for each input. The chip's own clock tree and drivers reach the block's
# pins, so the model is written from the pins and the chip's timer adds the
# driver. The input load must stay out from the start, because the timer
# keeps it in each input net's reduced parasitics, and from there in the
# model's pin capacitance.
set drivers {}
set input_loads {}
rename ::set_driving_cell ::constraint_driving_cell
proc ::set_driving_cell {args} {
  if {[llength $args] != 5 || [lindex $args 0] != "-lib_cell" || [lindex $args 2] != "-pin"} {
    error "set_driving_cell $args: only -lib_cell CELL -pin PIN PORTS is understood here"
  }
  foreach port [get_ports [lindex $args 4]] {
    dict set ::drivers [get_full_name $port] [list [lindex $args 1] [lindex $args 3]]
  }
}
rename ::set_load ::constraint_load
proc ::set_load {args} {
  if {[llength $args] != 2} {
    error "set_load $args: only CAPACITANCE PORTS is understood here"
  }
  lassign $args capacitance ports
  foreach port [get_ports $ports] {
    if {[get_property $port direction] == "input"} {
      dict set ::input_loads [get_full_name $port] $capacitance
    } else {
      ::constraint_load $capacitance $port
    }
  }
}
read_mode [file join $::repository constraints wrasse_pmv_$mode.sdc]
foreach command {set_driving_cell set_load} {
  rename ::$command {}
}
rename ::constraint_driving_cell ::set_driving_cell
rename ::constraint_load ::set_load

# Read a table of one index at a point, as the timer does, extrapolating from
# the end segments
proc interpolate {axis values point} {
  set last [expr {[llength $axis] - 1}]
  for {set i 0} {$i < $last - 1 && $point > [lindex $axis [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $axis $i [expr {$i + 1}]] low high
  lassign [lrange $values $i [expr {$i + 1}]] at_low at_high
  return [expr {$at_low + ($at_high - $at_low) * ($point - $low) / ($high - $low)}]
}

proc numbers {text} {
  return [lmap value [split $text ,] {string trim $value}]
}

# Read a delay or transition table of a cell's output at an input slew of 0,
# as set_driving_cell drives it, and a load. The cell library's tables index
# the input slew first.
proc driver_table {cells cell pin table load} {
  set start [string first "cell ($cell)" $cells]
  set start [string first "pin ($pin)" $cells $start]
  set start [string first "$table (" $cells $start]
  if {$start < 0 || ![regexp -start $start \
      {index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^;]*)\);} $cells -> slews loads rows]} {
    error "no $table table of $cell/$pin in the cell library"
  }
  set at_load [lmap {match row} [regexp -all -inline {"([^"]+)"} $rows] {interpolate [numbers $loads] [numbers $row] $load}]
  return [interpolate [numbers $slews] $at_load 0.0]
}

# Find each input's own load, which becomes its pin capacitance in the model
set pin_loads {}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[dict exists $drivers $name] && [$bterm getNet] != "NULL"} {
    set net [get_nets [[$bterm getNet] getName]]
    dict set pin_loads $name [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
  }
}

# Give each input the slew that its driver gives it with the input load of the
# constraints, since the first cells and the clock trees time from that slew
set cell_library [file join $::platform_dir lib [lindex [dict get $::corner_views $corner] 0].lib]
set handle [open $cell_library]
set cells [read $handle]
close $handle
set driven_loads {}
dict for {name load} $pin_loads {
  if {[dict exists $input_loads $name]} {
    set load [expr {$load + [dict get $input_loads $name]}]
  }
  dict set driven_loads $name $load
  lassign [dict get $drivers $name] cell pin
  foreach rf {rise fall} {
    set_input_transition -$rf [driver_table $cells $cell $pin ${rf}_transition $load] [get_ports $name]
  }
}
puts "[dict size $pin_loads] inputs read without their drivers and loads, each at its driver's slew"

# Write the model from the pins with the clocks propagated, so that the
# insertion delay from each clock pin to its registers is part of every arc.
# The writer sets the derates aside.
set output $::env(VIEW_OUTPUT)
write_timing_model -library_name wrasse_pmv_${mode}_$corner -cell_name wrasse_pmv $output
puts "wrote the model from the pins"

# Time the ports as the writer did, without derates or drivers
set excepted [exception_ports $mode]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set plain [port_timing $excepted]
set plain_figures {}
foreach record $plain {
  lassign $record direction port rf side clock arrival slack
  dict set plain_figures [list $port $rf $side] [list $arrival $slack]
}
puts "timed [llength $plain] port figures at the pins"

# Time the ports as flat timing does, with the constraints' derates, drivers and
# input loads. The parasitics are read again, because the timer keeps each
# input net's reduction from its first timing, which lacked the input load.
set handle [open [file join $::repository constraints wrasse_pmv_common.sdc]]
set common [read $handle]
close $handle
set derates {}
foreach line [split $common "\n"] {
  if {[regexp {^set_timing_derate -(early|late) -cell_delay (\S+)} $line -> side factor]} {
    dict set derates $side $factor
  }
  if {[regexp {^set_timing_derate } $line]} {
    eval $line
  }
}
dict for {name driver} $drivers {
  set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] [get_ports $name]
}
dict for {name load} $input_loads {
  set_load $load [get_ports $name]
}
read_spef $::env(VIEW_SPEF)
set flat [port_timing $excepted]
puts "timed [llength $flat] port figures with the constraints' drivers"

# Find the delay that a timer gives each input's driver into the model's pin.
# It counts the load's share of the cell's delay, as set_driving_cell does,
# with the constraints' derate.
proc driver_delay {name rf side} {
  global cells drivers driven_loads derates
  lassign [dict get $drivers $name] cell pin
  set load [dict get $driven_loads $name]
  set delay [expr {[driver_table $cells $cell $pin cell_$rf $load] - [driver_table $cells $cell $pin cell_$rf 0.0]}]
  return [expr {$delay * [dict get $derates [expr {$side == "max" ? "late" : "early"}]]}]
}

# Set each arc to flat timing less the lumped delay of the constraints'
# driver. Flat timing drives the block's own wire from the pin through its
# resistance, which a lumped pin capacitance cannot show (about 30 ps on the
# clk_ahb pin), so the arcs keep that share and the chip's timer adds its own
# driver in place of the lumped one.
set clock_ports [clock_ports]
set shifts {}
set arrivals {}
foreach record $flat {
  lassign $record direction port rf side clock arrival slack
  if {![dict exists $plain_figures [list $port $rf $side]]} {
    continue
  }
  lassign [dict get $plain_figures [list $port $rf $side]] plain_arrival plain_slack
  set clock_port [dict get $clock_ports $clock]
  if {$direction == "input" && $side == "max"} {
    dict set shifts $port setup_rising $rf $clock_port [expr {$plain_slack + $plain_arrival - $slack - $arrival +
      [driver_delay $clock_port rise min] - [driver_delay $port $rf max]}]
  } elseif {$direction == "input"} {
    dict set shifts $port hold_rising $rf $clock_port [expr {$arrival - $slack - $plain_arrival + $plain_slack +
      [driver_delay $port $rf min] - [driver_delay $clock_port rise max]}]
  } else {
    dict set arrivals $side $port $rf $clock_port [expr {$arrival - [driver_delay $clock_port rise $side]}]
  }
}

# Mend the model for chip tools. The writer leaves the cell's area without its
# semicolon and gives the supplies as signal inputs, so they are made pg_pins
# of a voltage map here.
set handle [open $output]
set text [read $handle]
close $handle
regsub -line {^(\s*area : \S+)\s*$} $text {\1 ;} text
set voltage [dict get $::corner_voltage $corner]
set voltages ""
foreach {supply type} {VDD_AON primary_power VDD_SW primary_power VSS primary_ground} {
  set level [expr {$type == "primary_ground" ? 0.0 : $voltage}]
  append voltages "  voltage_map ($supply, $level);\n"
  set pg_pin "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
  if {![regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text $pg_pin text]} {
    error "the model has no supply pin $supply"
  }
}
regsub {\n(\s*nom_process)} $text "\n$voltages\n\\1" text

# Relate each signal pin to the rail of the cells on its net
set supplies {}
foreach bterm [[block] getBTerms] {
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
  dict set supplies [$bterm getName] [expr {"sw" in $regions ? "VDD_SW" : "VDD_AON"}]
}

# Write the late model and the early one beside it, both with the checks
# moved. Each sets its clock-to-output tables to its own arrival at the load
# of the constraints, because the writer adds the table's load to an arrival
# that already holds that load.
regexp {set_load (\S+) } $common -> port_load
set written $text
foreach {side path library_name} [list max $output wrasse_pmv_${mode}_$corner \
    min $::env(VIEW_EARLY_OUTPUT) wrasse_pmv_${mode}_${corner}_early] {
  set lines {}
  set pin ""
  set shifted 0
  foreach line [split $written "\n"] {
    if {[regexp {^library \(} $line]} {
      set line "library ($library_name) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> name]} {
      lassign [list $name "" "" "" 0.0] pin related type table capacitance
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*capacitance : (\S+);} $line -> capacitance]} {
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> axis]} {
      set axis [numbers $axis]
    } elseif {[regexp {^(\s*)direction : } $line -> indent] && [dict exists $supplies $pin]} {
      lappend lines $line "${indent}related_power_pin : \"[dict get $supplies $pin]\";" \
        "${indent}related_ground_pin : \"VSS\";"
      continue
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_(?:constraint|transition)|^\s*cell_(rise|fall)} $line -> check cell]} {
      set table [expr {[string match *transition* $line] ? "" : "$check$cell"}]
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
      set values [numbers $values]
      if {$type == "rising_edge" && [dict exists $arrivals $side $pin $table $related]} {
        set shift [expr {[dict get $arrivals $side $pin $table $related] -
          [interpolate $axis $values [expr {$port_load + $capacitance}]]}]
      } elseif {[dict exists $shifts $pin $type $table $related]} {
        set shift [dict get $shifts $pin $type $table $related]
      } else {
        lappend lines $line
        continue
      }
      set line $head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail
      incr shifted
    }
    lappend lines $line
  }
  set handle [open $path w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
  puts "wrote $path, $shifted tables mended for the $side side"
}
puts "[llength $excepted] ports under exceptions left as written ([join $excepted {, }])"
