# Timing model of one mode at one corner against flat timing

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set model $::env(VIEW_LIB)
set early_model $::env(VIEW_EARLY_LIB)
set tolerance $::env(VIEW_TOLERANCE)
set repository [file normalize [file join [file dirname [info script]] .. ..]]
set failures 0
proc say {text} {
  puts "check_views: $text"
  flush stdout
}
proc fail {text} {
  global failures
  incr failures
  if {$failures <= 30} {
    say "FAIL, $text"
  }
}
proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Read the flat figures and the ports' supplies
set figures {}
set excepted {}
foreach line [split [read_text $::env(VIEW_FIGURES)] "\n"] {
  switch -- [lindex $line 0] {
    liberty {
      set cell_library [lindex $line 1]
    }
    excepted {
      lappend excepted [lindex $line 1]
    }
    0 - 1 {
      lappend figures $line
    }
  }
}
set supplies {}
foreach line [split [read_text $::env(VIEW_FACTS)] "\n"] {
  if {[lindex $line 0] == "port"} {
    dict set supplies [lindex $line 1] [lindex $line 2]
  }
}

# Check the supplies that each model names
foreach path [list $model $early_model] {
  say "reading $path"
  if {![file exists $path]} {
    say "FAIL, $path is missing"
    exit 1
  }
  set text [read_text $path]
  set pg_pins [lsort [lmap {match name} [regexp -all -inline {pg_pin\("([^"]+)"\)} $text] {set name}]]
  if {$pg_pins != {VDD_AON VDD_SW VSS}} {
    fail "the supply pins of [file tail $path] are [join $pg_pins {, }]"
  }
  set related 0
  foreach {match pin body} [regexp -all -inline {pin\("([^"]+)"\) \{\n([^\n]*\n[^\n]*\n[^\n]*\n[^\n]*)} $text] {
    if {![dict exists $supplies $pin]} {
      continue
    }
    set expected [dict get $supplies $pin]
    if {![regexp {related_power_pin : "?([^";]+)} $body -> power] || $power != $expected} {
      fail "pin $pin of [file tail $path] is not related to $expected"
    } elseif {![regexp {related_ground_pin : "?([^";]+)} $body -> ground] || $ground != "VSS"} {
      fail "pin $pin of [file tail $path] is not related to VSS"
    } else {
      incr related
    }
  }
  say "Liberty $mode $corner: [file tail $path] has supply pins [join $pg_pins {, }], $related of\
    [dict size $supplies] signal pins related to their supply"
  if {$related < [dict size $supplies]} {
    fail "[expr {[dict size $supplies] - $related}] signal ports have no pin related to their supply in\
      [file tail $path]"
  }
}

# Place the model alone in a top of the netlist's ports
set ports {}
foreach {match direction range name} [regexp -all -inline {(?n)^ (input|output) (\[\d+:\d+\] )?(\S+);} \
    [read_text $::env(VIEW_NETLIST)]] {
  lappend ports $direction $range $name
}
set top [file join [file dirname $::env(VIEW_FIGURES)] model_top_${mode}_$corner.v]
set handle [open $top w]
puts $handle "module wrasse_pmv_top ([join [lmap {direction range name} $ports {set name}] {, }]);"
foreach {direction range name} $ports {
  puts $handle "  $direction $range$name;"
}
puts $handle "  wrasse_pmv u_block ([join [lmap {direction range name} $ports {format ".%s(%s)" $name $name}] {, }]);"
puts $handle "endmodule"
close $handle

# Read the late model for max paths and the early one for min paths, as a
# chip's timer does
if {[catch {
  read_liberty $cell_library
  read_liberty -max $model
  read_liberty -min $early_model
  read_verilog $top
  link_design wrasse_pmv_top
} message]} {
  say "FAIL, cannot read [file tail $model] and [file tail $early_model]: $message"
  exit 1
}

# Take the clocks of the mode's constraints. The port budgets are replaced by
# the flat arrivals.
foreach line [split [read_text [file join $repository constraints wrasse_pmv_$mode.sdc]] "\n"] {
  if {[regexp {^(create_clock|set_clock_uncertainty) } $line]} {
    eval $line
  }
}

# Drive, load and derate the ports as the block's constraints do, so that
# each arc is timed from the same driver as in flat timing. The model holds
# its own derates, so its instance is timed at 1.0.
set drives {}
foreach line [split [read_text [file join $repository constraints wrasse_pmv_common.sdc]] "\n"] {
  if {[regexp {^(set_driving_cell|set_load|set_timing_derate) } $line]} {
    eval $line
    lappend drives $line
  }
}
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0 [get_cells u_block]
}
say "Liberty $mode $corner: ports of the empty top set as in the constraints: [join $drives {; }]"

# Propagate the clocks, or else the timer takes the model's insertion delay
# back out of its arcs as it does for ideal clocks
set_propagated_clock [all_clocks]
foreach figure $figures {
  lassign $figure setting direction port rf side clock
  if {$direction == "output"} {
    set_output_delay 0.0 -clock $clock [get_ports $port]
  }
}

# Compare each figure of one derate setting
proc compare {derated} {
  global figures
  set differences {}
  set compared 0
  foreach figure $figures {
    lassign $figure setting direction port rf side clock arrival slack
    if {$setting == $derated && $direction == "input"} {
      set_input_delay $arrival -clock $clock -$rf -$side [get_ports $port]
    }
  }
  foreach figure $figures {
    lassign $figure setting direction port rf side clock arrival slack
    if {$setting != $derated} {
      continue
    }
    if {$direction == "input"} {
      set kind [expr {$side == "max" ? "setup" : "hold"}]
      set path [lindex [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side -to [get_clocks $clock]] 0]
      if {$path == ""} {
        set difference ""
      } else {
        set difference [expr {[get_property $path slack] - $slack}]
      }
    } else {
      set kind "clock to output $side"
      set path [lindex [find_timing_paths -${rf}_to [get_ports $port] -path_delay $side -from [get_clocks $clock]] 0]
      if {$path == ""} {
        set difference ""
      } else {
        set difference [expr {[get_property [lindex [get_property $path points] end] arrival] - $arrival}]
      }
    }
    incr compared
    if {$difference == ""} {
      lappend differences [list $kind 1e9 "$port $rf, no $kind arc in the model"]
    } else {
      lappend differences [list $kind $difference "$port $rf"]
    }
  }
  return [list $compared $differences]
}

# Report the spread of the differences by kind
proc summary {title differences judged} {
  global tolerance
  set kinds {}
  foreach entry $differences {
    dict lappend kinds [lindex $entry 0] $entry
  }
  set over 0
  dict for {kind entries} $kinds {
    set largest [lindex [lsort -real -decreasing -command {apply {{a b} {
      expr {abs([lindex $a 1]) < abs([lindex $b 1]) ? -1 : abs([lindex $a 1]) > abs([lindex $b 1])}
    }}} $entries] 0]
    set values [lmap entry $entries {lindex $entry 1}]
    set missing [llength [lsearch -all -exact $values 1e9]]
    set values [lsearch -all -inline -not -exact $values 1e9]
    set range [expr {[llength $values] ? [format "model minus flat %+.4f to %+.4f ns" [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values]] : "none timed"}]
    say [format "%s: %-20s %4d arcs, %s, largest at %s%s" $title $kind [llength $entries] $range \
      [lindex $largest 2] [expr {$missing ? ", $missing arcs missing" : ""}]]
    foreach entry $entries {
      if {abs([lindex $entry 1]) > $tolerance} {
        incr over
        if {$judged && [lindex $entry 1] == 1e9} {
          fail "[lindex $entry 2]"
        } elseif {$judged} {
          fail [format "%s %s differs by %+.4f ns from flat timing" [lindex $entry 2] [lindex $entry 0] [lindex $entry 1]]
        }
      }
    }
  }
  return $over
}

# Compare with the derates of the constraints, which is the sign-off view and
# is judged, then without them, which shows what the writer left out
lassign [compare 1] compared differences
say "Liberty $mode $corner: $compared arcs against flat timing with the constraints' derates,\
  tolerance $tolerance ns"
set over [summary "with derates   " $differences 1]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lassign [compare 0] compared differences
set plain [summary "without derates" $differences 0]
say "Liberty $mode $corner: $over arcs over the tolerance against derated flat timing, $plain against flat timing\
  without derates"

foreach port $excepted {
  say "Liberty $mode $corner: $port is bounded by a path exception in the constraints and is not compared"
}

if {$failures > 0} {
  say "FAIL, $failures problems in [file tail $model] and [file tail $early_model]"
  exit 1
}
say "Liberty $mode $corner: PASS"
