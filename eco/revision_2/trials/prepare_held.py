"""Write the preparing script of trial h from eco/apply.tcl.

The script is eco/apply.tcl up to its routing step, which it replaces with the
preparation that route_changed_nets makes (fill, the kept wires put back, the
misread ones taken up); it then lists the nets left without a wire and writes
the database as DEF. Usage: prepare_held.py APPLY_TCL OUTPUT_TCL
"""
import sys

source = open(sys.argv[1]).read()
marker = "# Route the changed nets with every other routed wire put back as it was"
if marker not in source:
    sys.exit(f"prepare_held.py: '{marker}' not found in {sys.argv[1]}")
prepare = '''# Trial h, written by eco/trials/prepare_held.py: prepare as route_changed_nets
# does, list the nets to route, write the DEF and stop
take_up_wires
filler_placement $::flow(fill_cells)
join_new_cells_to_regions
connect_supplies
restore_kept_wires {}
take_up_misread_wires
set changed {}
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend changed [$net getName]
  }
}
set file [open $::build/changed_nets.txt w]
puts $file [join $changed \\n]
close $file
puts "trial h: [llength $changed] nets to route"
write_def $::build/before_route.def
'''
open(sys.argv[2], "w").write(source[:source.index(marker)] + prepare)
