# Clock arrival at one corner

source [file join [file dirname [info script]] load_corner.tcl]

set corner $::env(CLOCK_CORNER)
set output $::env(CLOCK_OUTPUT)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
load_corner $corner $::env(CLOCK_DB) $spef
read_mode [file join $::repository constraints wrasse_pmv_func.sdc]

# Arrival of the rising edge, midway between early and late so that the
# derates cancel, or nothing for a pin that no clock reaches
proc rise_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Measure every register and SRAM clock pin, grouped by clock and domain
puts "measuring clock pins"
set arrivals {}
set slews {}
set groups {}
set owner {}
set unclocked 0
dict for {key iterms} [clock_sinks] {
  if {[llength $key] != 2} {
    incr unclocked [llength $iterms]
    continue
  }
  lassign $key clock domain
  foreach iterm $iterms {
    set pin [sta_pin $iterm]
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
      incr unclocked
      continue
    }
    dict set arrivals $pin $arrival
    dict set slews $pin [clock_pin_slew $pin]
    dict lappend groups [list $clock $domain] $pin
    dict set owner $pin $clock
  }
}
puts "[dict size $arrivals] clock pins measured, $unclocked reached by no clock port"

# Find the registers that capture an input port or launch an output port.
# Paths under a delay bound (resets, power handshake, crossings) are no
# port paths, since they count from no clock edge of the interface.
puts "finding the registers on port paths"
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
set port_pins {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {![$end is_path_delay] && [$end is_check]} {
    dict set port_pins [[$end target_clk_path] pin] 1
  }
}
set outputs {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$end is_output_delay] && ![$end is_path_delay]} {
    lappend outputs [$end pin]
  }
}
if {[llength $outputs] > 0} {
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    dict set port_pins $pin 1
  }
}
foreach pin [dict keys $port_pins] {
  if {[dict exists $owner $pin]} {
    dict lappend groups [list [dict get $owner $pin] ports] $pin
  }
}

# Average the register arrival of each clock, SRAMs aside
set register_means {}
foreach clock {clk_pix clk_ahb} {
  set values {}
  foreach domain {aon sw} {
    if {[dict exists $groups [list $clock $domain]]} {
      lappend values {*}[lmap pin [dict get $groups [list $clock $domain]] {dict get $arrivals $pin}]
    }
  }
  if {[llength $values] == 0} {
    error "no register of $clock has a clock arrival"
  }
  dict set register_means $clock [mean $values]
}

# Print the table and write its rows
file mkdir $output
set table [open [file join $output clocks_$corner.csv] w]
puts $table "corner,clock,group,sinks,min_ns,mean_ns,max_ns,skew_ns,offset_ns,worst_slew_ns"
puts ""
puts "clock arrival at the $corner corner, parasitics $::parasitics"
puts "times in ns, offset from the mean arrival of the clock's registers, slew the worst at a clock pin"
puts [format "%-8s %-6s %6s %8s %8s %8s %8s %8s %8s" clock group sinks min mean max skew offset slew]
foreach clock {clk_pix clk_ahb} {
  set worst_slew 0.0
  foreach domain {aon sw sram ports} {
    set key [list $clock $domain]
    if {![dict exists $groups $key]} {
      continue
    }
    set pins [dict get $groups $key]
    set values [lmap pin $pins {dict get $arrivals $pin}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set register_mean [dict get $register_means $clock]
    set offset [expr {max($high - $register_mean, $register_mean - $low)}]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {dict get $slews $pin}]]
    set worst_slew [expr {max($worst_slew, $slew)}]
    set row [list $clock $domain [llength $pins] $low [mean $values] $high [expr {$high - $low}] $offset $slew]
    puts [format "%-8s %-6s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" {*}$row]
    puts $table [join [list $corner {*}[lrange $row 0 2] {*}[lmap value [lrange $row 3 end] {format %.4f $value}]] ,]
  }
  puts [format "worst clock-pin slew of %s at the %s corner: %.3f ns" $clock $corner $worst_slew]
}
close $table

# Report the lead of each SRAM clock before the switched registers
set switched_mean [mean [lmap pin [dict get $groups {clk_pix sw}] {dict get $arrivals $pin}]]
set leads [open [file join $output sram_lead_$corner.csv] w]
puts $leads "corner,sram,arrival_ns,lead_ns"
puts ""
puts [format "SRAM clock lead before the mean arrival of the switched registers (%.3f ns)" $switched_mean]
puts [format "%-48s %10s %8s" sram "arrival ns" "lead ns"]
set rows {}
foreach pin [dict get $groups {clk_pix sram}] {
  lappend rows [list [string map {\\ ""} [get_full_name [$pin instance]]] [dict get $arrivals $pin]]
}
set values {}
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row name arrival
  set lead [expr {$switched_mean - $arrival}]
  lappend values $lead
  puts [format "%-48s %10.3f %8.3f" $name $arrival $lead]
  puts $leads [format "%s,%s,%.4f,%.4f" $corner $name $arrival $lead]
}
close $leads
puts [format "SRAM clock lead at the %s corner: min %.3f  mean %.3f  max %.3f ns" $corner \
  [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
puts "wrote [file join $output clocks_$corner.csv] and [file join $output sram_lead_$corner.csv]"

# Hold every SRAM's lead at the slow corner to the specification's band
set lead_low 0.0
set lead_high 0.45
if {$corner == "slow"} {
  set outside 0
  foreach row $rows {
    lassign $row name arrival
    set lead [expr {$switched_mean - $arrival}]
    if {$lead < $lead_low || $lead > $lead_high} {
      puts [format "report_clocks: %s leads by %.3f ns, outside %.2f to %.2f ns" $name $lead $lead_low $lead_high]
      incr outside
    }
  }
  if {$outside} {
    puts "report_clocks: FAIL, $outside SRAM clocks outside the planned lead"
    exit 1
  }
  puts [format "report_clocks: every SRAM clock leads by %.2f to %.2f ns at the slow corner" $lead_low $lead_high]
}
