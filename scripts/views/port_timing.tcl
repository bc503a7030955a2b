# Flat timing at the ports

# Ports that an SDC exception bounds instead of a clock period
proc exception_ports {mode} {
  set ports {}
  foreach file [list wrasse_pmv_$mode.sdc wrasse_pmv_common.sdc] {
    set handle [open [file join $::repository constraints $file]]
    set text [read $handle]
    close $handle
    foreach {match names} [regexp -all -inline {set_max_delay[^\n]*-(?:from|to) \[get_ports \{?([^\]\}]*)\}?\]} $text] {
      lappend ports {*}$names
    }
  }
  return [lsort -unique $ports]
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    dict set ports [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
  }
  return $ports
}

proc worst_port_path {direction port rf side {clock ""}} {
  set through [expr {$direction == "input" ? "-${rf}_from" : "-${rf}_to"}]
  set target {}
  if {$clock != ""} {
    set target [list [expr {$direction == "input" ? "-to" : "-from"}] [get_clocks $clock]]
  }
  return [lindex [find_timing_paths $through [get_ports $port] -path_delay $side {*}$target] 0]
}

# Time each port's worst path against its own clock, as records of direction,
# port, transition, side, clock, arrival and slack. A path from an input
# counts from the port's own arrival, because the budget's reference register
# is inside the block, and a path to an output from the clock edge at the
# clock port.
proc port_timing {excepted} {
  set clock_ports [dict values [clock_ports]]
  set records {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name in $clock_ports || $name in $excepted} {
      continue
    }
    foreach rf {rise fall} {
      foreach side {max min} {
        set path [worst_port_path $direction $name $rf $side]
        if {$path == ""} {
          continue
        }
        set clock [get_name [get_property $path startpoint_clock]]
        if {$direction == "input"} {
          set end_clock [get_property $path endpoint_clock]
          if {$end_clock == "" || [get_name $end_clock] != $clock} {
            set path [worst_port_path input $name $rf $side $clock]
            if {$path == ""} {
              continue
            }
          }
          set arrival [get_property [lindex [get_property $path points] 0] arrival]
          lappend records [list input $name $rf $side $clock $arrival [get_property $path slack]]
        } else {
          set arrival [get_property [lindex [get_property $path points] end] arrival]
          lappend records [list output $name $rf $side $clock $arrival {}]
        }
      }
    }
  }
  return $records
}
