# Constraints view of one mode read back on the final database

source [file join [file dirname [info script]] .. load_corner.tcl]

set mode $::env(VIEW_MODE)
set sdc $::env(VIEW_SDC)
proc say {text} {
  puts "check_views: $text"
  flush stdout
}

if {[catch {load_corner slow $::env(VIEW_DB) $::env(VIEW_SPEF)} message]} {
  say "FAIL, cannot load the slow corner: $message"
  exit 1
}

# Read the view and keep the timer's warnings
say "reading $sdc"
sta::redirect_string_begin
set status [catch {read_mode $sdc} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
if {$status} {
  say "FAIL, cannot read $sdc: $message"
  exit 1
}
set count [regexp -all {Warning|WARNING} $warnings]
if {$count > 0} {
  say "FAIL, $count warnings while reading $sdc"
  exit 1
}

# Time the mode as a sign that every clock and budget landed
set clocks [lmap clock [all_clocks] {format "%s %.1f ns" [get_name $clock] [get_property $clock period]}]
say "SDC $mode: clocks [join $clocks {, }], timed at the slow corner:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
say "SDC $mode: PASS"
