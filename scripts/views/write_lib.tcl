# Timing model of one power state at one corner

source [file join [file dirname [info script]] .. load_corner.tcl]
source [file join [file dirname [info script]] port_timing.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
load_corner $corner $::env(VIEW_DB) $::env(VIEW_SPEF)
read_mode [file join $::repository constraints wrasse_pmv_$mode.sdc]

# Time the ports with the constraints' derates and without them. The writer
# sets the derates aside, so their share is added to the model's values below.
set excepted [exception_ports $mode]
set derated [port_timing $excepted]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set plain [port_timing $excepted]
set plain_figures {}
foreach record $plain {
  lassign $record direction port rf side clock arrival slack
  dict set plain_figures [list $port $rf $side] [list $arrival $slack]
}
set clock_ports [clock_ports]
set shifts {}
foreach record $derated {
  lassign $record direction port rf side clock arrival slack
  if {![dict exists $plain_figures [list $port $rf $side]]} {
    continue
  }
  lassign [dict get $plain_figures [list $port $rf $side]] plain_arrival plain_slack
  set clock_port [dict get $clock_ports $clock]
  if {$direction == "input" && $side == "max"} {
    dict set shifts $port setup_rising $rf $clock_port [expr {$plain_slack + $plain_arrival - $slack - $arrival}]
  } elseif {$direction == "input"} {
    dict set shifts $port hold_rising $rf $clock_port [expr {$arrival - $slack - $plain_arrival + $plain_slack}]
  } elseif {$side == "max"} {
    dict set shifts $port rising_edge $rf $clock_port $arrival
  }
}

# Write the model with the clocks propagated, so that the insertion delay
# from each clock port to its registers is part of every arc
set output $::env(VIEW_OUTPUT)
write_timing_model -library_name wrasse_pmv_${mode}_$corner -cell_name wrasse_pmv $output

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

# Read a table of one index at a load, as the timer does
proc interpolate {axis values load} {
  set last [expr {[llength $axis] - 1}]
  for {set i 0} {$i < $last - 1 && $load > [lindex $axis [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $axis $i [expr {$i + 1}]] low high
  lassign [lrange $values $i [expr {$i + 1}]] at_low at_high
  return [expr {$at_low + ($at_high - $at_low) * ($load - $low) / ($high - $low)}]
}

# Add the derates' share to each check of a port's own clock, by the
# transition of the input. Set each clock-to-output table so that it gives the
# flat arrival at the load of the constraints, because the writer adds the
# table's load to an arrival that already holds that load.
set handle [open [file join $::repository constraints wrasse_pmv_common.sdc]]
regexp {set_load (\S+) } [read $handle] -> port_load
close $handle
set lines {}
set pin ""
set shifted 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> name]} {
    lassign [list $name "" "" "" 0.0] pin related type table capacitance
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*capacitance : (\S+);} $line -> capacitance]} {
  } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> axis]} {
    set axis [lmap value [split $axis ,] {string trim $value}]
  } elseif {[regexp {^(\s*)direction : } $line -> indent] && [dict exists $supplies $pin]} {
    lappend lines $line "${indent}related_power_pin : \"[dict get $supplies $pin]\";" \
      "${indent}related_ground_pin : \"VSS\";"
    continue
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_(?:constraint|transition)|^\s*cell_(rise|fall)} $line -> check cell]} {
    set table [expr {[string match *transition* $line] ? "" : "$check$cell"}]
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail] &&
      [dict exists $shifts $pin $type $table $related]} {
    set shift [dict get $shifts $pin $type $table $related]
    set values [lmap value [split $values ,] {string trim $value}]
    if {$type == "rising_edge"} {
      set shift [expr {$shift - [interpolate $axis $values [expr {$port_load + $capacitance}]]}]
    }
    set line $head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail
    incr shifted
  }
  lappend lines $line
}
set text [join $lines "\n"]
puts "derates added to $shifted tables, [llength $excepted] ports under exceptions left as written\
  ([join $excepted {, }])"
set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "wrote $output"
