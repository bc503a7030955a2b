# Netlist views linked by the timer

proc say {text} {
  puts "check_views: $text"
  flush stdout
}

# Read the cell libraries that the database check names
set handle [open $::env(VIEW_FACTS)]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] == "liberty"} {
    read_liberty [lindex $line 1]
  } elseif {[lindex $line 0] == "logic"} {
    lassign $line - instances ports
  }
}
close $handle

# Link the netlist and count what the timer sees
set netlist $::env(VIEW_NETLIST)
say "linking $netlist"
if {[catch {
  read_verilog $netlist
  link_design wrasse_pmv
} message]} {
  say "FAIL, cannot link $netlist: $message"
  exit 1
}
set linked [llength [get_cells *]]
set linked_ports [llength [get_ports *]]
say "[file tail $netlist]: linked with $linked instances and $linked_ports ports, the database has $instances and $ports\
  without fill"
if {$linked != $instances || $linked_ports != $ports} {
  say "FAIL, the linked netlist differs from the database"
  exit 1
}
say "[file tail $netlist]: PASS"
