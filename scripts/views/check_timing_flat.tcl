# Flat port timing of one mode at one corner

source [file join [file dirname [info script]] .. load_corner.tcl]
source [file join [file dirname [info script]] port_timing.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_SPEF)
set output $::env(VIEW_FIGURES)
proc say {text} {
  puts "check_views: $text"
  flush stdout
}

# Load the corner with the view's parasitics
say "flat timing of $mode at the $corner corner with [file tail $spef]"
if {[catch {load_corner $corner $::env(VIEW_DB) $spef} message]} {
  say "FAIL, cannot load the $corner corner: $message"
  exit 1
}

# Check that the parasitics cover every driven net. A port net without loads
# has no wire to extract, so only such a net may stay unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set loadless {}
set reading 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set reading 1
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set reading 0
    if {$count > 0} {
      say "FAIL, [file tail $spef] leaves $count drivers partly unannotated"
      exit 1
    }
    continue
  }
  set driver [string trim $line]
  if {!$reading || $driver == ""} {
    continue
  }
  set loads 0
  set bterm [[block] findBTerm $driver]
  if {$bterm == "NULL"} {
    set pin [get_pins $driver]
    set net [get_nets -of_objects $pin]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  } elseif {[$bterm getNet] != "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
  }
  if {$loads > 0} {
    incr unannotated
    say "FAIL, [file tail $spef] does not annotate $driver, which drives $loads pins"
  } else {
    lappend loadless $driver
  }
}
set nets [llength [[block] getNets]]
say "SPEF $corner: $nets nets, every driven net annotated, [llength $loadless] drivers without loads left out\
  ([join $loadless {, }])"
if {$unannotated > 0} {
  exit 1
}

# Read the mode's constraints
if {[catch {read_mode [file join $::repository constraints wrasse_pmv_$mode.sdc]} message]} {
  say "FAIL, cannot read the $mode constraints: $message"
  exit 1
}

# Write the corner's cell library and the ports that exceptions bound
set excepted [exception_ports $mode]
set handle [open $output w]
puts $handle [list liberty $::platform_dir/lib/[lindex [dict get $::corner_views $corner] 0].lib]
foreach port $excepted {
  puts $handle [list excepted $port]
}

# Time the ports with the derates of the constraints, then without them
set written 0
foreach derated {1 0} {
  if {!$derated} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
  }
  foreach record [port_timing $excepted] {
    puts $handle [concat $derated $record]
    incr written
  }
}
close $handle
say "flat $mode $corner: $written port figures written to [file tail $output],\
  [llength $excepted] ports bounded by exceptions ([join $excepted {, }])"
